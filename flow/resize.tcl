# Electrical repair stage
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

estimate_parasitics -placement
buffer_ports
# repair_design leaves nets under case analysis alone, and scan_en must still reach every
# leaf buffer with a legal slew, so it is released for this step.
unset_case_analysis [get_ports scan_en]
repair_design
report_design_area
save_stage resize
