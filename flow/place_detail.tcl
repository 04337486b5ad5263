# Detailed placement stage
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area
save_stage detail
