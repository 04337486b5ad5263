# Hold repair of the shift paths, in the shift mode's constraints
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
open_stage $::env(INPUT)

# With scan_en held at 1, OpenSTA passes no edge through the clock gates, so their registers
# would go untimed here. It is left free instead: the clocks' 10 ns period covers every setup.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "shift mode before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

set_placement_padding -global -left 1 -right 1
free_hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift mode after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
save_stage scan_hold
