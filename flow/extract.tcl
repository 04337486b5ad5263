# Extraction of the routed database for the ECO rounds. The database is not saved here:
# extract_parasitics orders every net's wire in place, which drops the router's M2 patches and
# leaves V1 stacked on V2 with a bare 5 nm end-cap.
source [file dirname [info script]]/common.tcl
read_db $::env(INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
