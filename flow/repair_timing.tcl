# Setup repair on the legal placement, then legalize again
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 8
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
report_design_area
save_stage repair
