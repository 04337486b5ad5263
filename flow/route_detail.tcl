# Detailed routing stage, with antenna repair, then the post-route ECO in the same session
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
open_stage $::env(INPUT)
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]

# Detailed routing repeats exactly only at a fixed thread count.
set_thread_count $route_threads

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    global_route -congestion_report_file $stage_dir/congestion.rpt
}

# The iteration limit is a setting, because at 140,000 cells each repair iteration takes most
# of an hour on this machine.
set route_args [list -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
    -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $stage_dir/antennas.rpt
save_stage route_detail
