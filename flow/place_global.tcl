# Global placement stage, then scan stitching
source [file dirname [info script]]/common.tcl
open_stage $::env(INPUT)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : $place_timing_driven}]
global_placement {*}[expr {$timing_driven ? "-timing_driven" : ""}] -routability_driven \
    -density $place_density -pad_left 1 -pad_right 1 -timing_driven_net_reweight_overflow {0.5}
source $flow_dir/stitch.tcl

report_design_area
save_stage global
