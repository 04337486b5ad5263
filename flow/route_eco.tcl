# Repair on the routed database with extracted parasitics, then an incremental detailed route
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
open_stage $::env(INPUT)
set_thread_count 12
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# One extraction rule set serves both corners.
proc extract_routed {name} {
    global platform stage_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/$name.spef
    read_spef $stage_dir/$name.spef
}

proc report_routed {label} {
    global stage_dir
    puts "$label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_$label.rpt
    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
        > $stage_dir/setup_$label.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
        > $stage_dir/hold_$label.rpt
}

# Each net's pins with their cells' masters and places, to find the nets that repair touched
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

define_process_corner -ext_model_index 0 X
extract_routed before
report_routed before
set shapes_before [net_shapes]

proc cell_state {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# Placement moves only new and resized cells. The scan enable is released for the
# electrical repair, which otherwise skips its nets.
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_margin -repair_tns 100 -max_passes 8
free_hold_cells
repair_timing -hold -hold_margin $eco_margin -max_buffer_percent 5

# Cells that repair left alone are locked while the new and resized ones are legalized, so
# that the routed neighbourhood stays as it is.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of the touched nets are removed, so that the detailed router routes them again.
set touched 0
dict for {name pins} [net_shapes] {
    if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "nets touched by repair: $touched"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $stage_dir/antennas.rpt

extract_routed after
report_routed after
report_design_area
save_stage eco
