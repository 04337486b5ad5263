# Post-route ECO on extracted parasitics, one round per session: cells on failing paths swap
# to a flavour with the same layout, so no wire changes. A swap left the session's timing
# graph with stale arcs (Path::prevArc aborted on the next hold query), so each round saves
# the database and the next round times it afresh.
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
# Hold is mended to this slack (ps), a little over zero for the difference between this
# session's extraction and sign-off's.
set hold_target 1.0

if {$round == 0} {
    read_db $::env(INPUT)
    foreach lef [swap_lefs] {
        read_lef $lef
    }
} else {
    read_db $stage_dir/eco.odb
}
read_corner_libs
foreach {corner tag} [lrange $corners 0 3] {
    foreach flavour $swap_flavours {
        foreach lib [cell_libs $tag $flavour] {
            # The port driver's library is read already; a second copy broke path expansion.
            if {$lib eq [driver_lib $tag]} continue
            read_liberty -corner $corner $lib
        }
    }
}
bar_cells
read_sdc $sdc_file
set_parasitic_estimates

# One extraction rule set serves both corners, and no wire changes, so the extraction made
# before the first round (extract.tcl) serves every round.
read_spef -corner slow $stage_dir/routed.spef
read_spef -corner fast $stage_dir/routed.spef

puts "round $round"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_$round.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $stage_dir/setup_$round.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $stage_dir/hold_$round.rpt

# The same cell in another flavour, or nothing for macros, fill and taps
proc twin {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return "" }
    set master [[ord::get_db] findMaster $stem$flavour]
    if {$master eq "NULL"} { return "" }
    return $master
}

# Paths are read from the reports' text: expanding paths in Tcl (get_property points) aborted
# in Path::prevArc once the other flavours' libraries were read.
proc report_text {args} {
    sta::redirect_string_begin
    report_checks {*}$args
    return [sta::redirect_string_end]
}

proc find_cell {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]] }
    return $cell
}

# Cells on the data part of each reported path, from the startpoint's clock pin to the
# data arrival line, as pairs of timing and database objects
proc data_path_cells {text} {
    set names {}
    set start ""
    set active 0
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set active 0
        } elseif {[string match "*data arrival time*" $line]} {
            set active 0
            set start ""
        } elseif {$start ne "" && !$active && [string first "$start/" $line] >= 0} {
            set active 1
        } elseif {$active && [regexp {(\S+)/\w+ \(\S+\)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    set cells {}
    foreach name [lsort -unique $names] {
        set cell [find_cell $name]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        lappend cells [list $cell $inst]
    }
    return $cells
}

proc cell_slack {cell which} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin $which]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Each reported path's cells in path order, the startpoint's own cell first
proc path_cell_lists {text} {
    set paths {}
    set names {}
    set start ""
    set active 0
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set active 0
            set names {}
        } elseif {[string match "*data arrival time*" $line]} {
            if {$names ne ""} { lappend paths $names }
            set active 0
            set start ""
        } elseif {$start ne "" && !$active && [string first "$start/" $line] >= 0} {
            set active 1
            lappend names $start
        } elseif {$active && [regexp {(\S+)/\w+ \(\S+\)\s*$} $line -> name]} {
            if {[lindex $names end] ne $name} { lappend names $name }
        }
    }
    return $paths
}

# For each reported path whose endpoint is a register: the endpoint's cell and the cells of its
# capture clock path, the last one first
proc capture_clock_cells {text} {
    set paths {}
    set phase none
    set end ""
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            set phase data
        } elseif {$phase eq "data" && [string match "*data arrival time*" $line]} {
            set phase clock
            set names {}
        } elseif {$phase eq "clock" && [string first "$end/" $line] >= 0} {
            if {$names ne ""} { lappend paths [list $end [lreverse $names]] }
            set phase none
        } elseif {$phase eq "clock" && [regexp {(\S+)/\w+ \(\S+\)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $paths
}

# The registers that a clock cell drives, through buffers and clock gates; "" if it drives
# anything else
proc clock_sinks {cell} {
    set sinks {}
    set out [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set load [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $load]
        if {$inst eq "NULL"} { return "" }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            set below [clock_sinks $load]
            if {$below eq ""} { return "" }
            lappend sinks {*}$below
        } elseif {[[$inst getMaster] isSequential]} {
            lappend sinks $load
        } else {
            return ""
        }
    }
    return $sinks
}

# A clock cell may arrive earlier if it drives only registers, each with the setup margin at
# its inputs and the hold margin at its outputs.
proc clock_cell_may_advance {cell setup_margin hold_margin} {
    set sinks [clock_sinks $cell]
    if {$sinks eq ""} { return 0 }
    foreach sink $sinks {
        foreach input [get_pins -of_objects $sink -filter "direction == input"] {
            set slack [get_property $input slack_max]
            if {$slack ne "" && $slack < $setup_margin} { return 0 }
        }
        if {[cell_slack $sink slack_min] < $hold_margin} { return 0 }
    }
    return 1
}

# A register may take a slower flavour if setup keeps the margin at its inputs and outputs.
proc register_may_slow {cell margin} {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set slack [get_property $input slack_max]
        if {$slack ne "" && $slack < $margin} { return 0 }
    }
    return [expr {[cell_slack $cell slack_max] >= $margin}]
}

# The net driver of each pin over its slew limit
proc slew_drivers {} {
    set cells {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]] }
        if {$pin eq ""} continue
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$drivers eq ""} continue
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} { lappend cells [list $cell $inst] }
    }
    return $cells
}

# Setup first: every LVT cell on a path under the margin becomes SLVT. Once setup holds, the
# driver of each pin over the slew limit becomes SLVT where hold keeps three margins, and on
# each failing hold path the LVT cell nearest the endpoint becomes RVT where setup keeps three
# margins: one cell a path a round, so that the setup check of the next round sees each step.
# The RVT XOR and XNOR views lack some arcs of the other corner, so they are left alone.
set picked [dict create]
set kind setup
set text [report_text -path_delay max -slack_max $eco_margin -group_path_count 1000 -endpoint_path_count 1 -format full]
foreach pair [data_path_cells $text] {
    lassign $pair cell inst
    set master [twin $inst SL]
    if {$master ne ""} { dict set picked $inst [list $cell $master] }
}
if {[dict size $picked] == 0} {
    set kind "slew and hold"
    foreach pair [slew_drivers] {
        lassign $pair cell inst
        set master [twin $inst SL]
        if {$master eq "" || [dict exists $picked $inst] || [cell_slack $cell slack_min] < 3 * $eco_margin} continue
        dict set picked $inst [list $cell $master]
    }
    set text [report_text -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1 -format full_clock_expanded]
    set mended {}
    foreach names [path_cell_lists $text] {
        # The last name is the endpoint's own cell.
        foreach name [lreverse [lrange $names 0 end-1]] {
            set cell [find_cell $name]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || [dict exists $picked $inst]} continue
            if {[regexp {^XN?OR} [[$inst getMaster] getName]]} continue
            set master [twin $inst R]
            if {$master eq "" || [cell_slack $cell slack_max] < 3 * $eco_margin} continue
            dict set picked $inst [list $cell $master]
            lappend mended [lindex $names end]
            break
        }
    }
    # A path with no data cell to slow (a port through its RVT input buffer) has its register
    # made RVT, whose hold time is 3 to 6 ps shorter for a slow data edge, where setup keeps
    # three margins at the register's inputs and outputs. Failing that, the LVT cell of its
    # capture clock nearest the register becomes SLVT, where every register below that cell
    # keeps three margins of setup at its inputs and one of hold at its outputs; a hold miss
    # that this opens downstream is mended by the next round.
    foreach pair [capture_clock_cells $text] {
        lassign $pair end names
        if {$end in $mended} continue
        set cell [find_cell $end]
        if {$cell ne ""} {
            set inst [sta::sta_to_db_inst $cell]
            set master [twin $inst R]
            if {$master ne "" && ![dict exists $picked $inst]
                && [register_may_slow $cell [expr {3 * $eco_margin}]]} {
                dict set picked $inst [list $cell $master]
                continue
            }
        }
        foreach name $names {
            set cell [find_cell $name]
            if {$cell eq ""} break
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} break
            if {[dict exists $picked $inst]} break
            set master [twin $inst SL]
            if {$master eq ""} continue
            if {[clock_cell_may_advance $cell [expr {3 * $eco_margin}] $eco_margin]} {
                dict set picked $inst [list $cell $master]
            }
            break
        }
    }
}

dict for {inst pair} $picked {
    lassign $pair cell master
    puts "  [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
    replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
}
puts "round $round: [dict size $picked] cells swapped for $kind"
if {[dict size $picked] == 0} {
    puts "ECO: done"
}
report_design_area
save_stage eco
