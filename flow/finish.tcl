# Fill and the final database, DEF and netlist
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
open_stage $::env(INPUT)

filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_pg.v
