# Trial global route of the placed database, to judge congestion before the
# clock tree; the database is not kept.
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_wns -max -digits 1
report_tns -max -digits 1

# Route guides, for the congestion map drawn by flow/congestion_map.py
write_guides $stage_dir/guides.txt
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $stage_dir/die.txt w]
puts $file "[$die xMin] [$die yMin] [$die xMax] [$die yMax] $units"
close $file
