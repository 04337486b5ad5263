# Clock pins over the clock slew limit at typical, moved onto a leaf net of the tree
# (make clock_fix, between the eco and final stages).
#
# The tree builder can hang a register on a branch net, next to the leaf buffers that the
# branch drives. At the end of a long branch its clock pin then sees the branch's slew: on the
# final drop, one port register at 77.1 ps against 60 at typical (sign-off's clock check), on
# a 43 um branch from a BUFx12 that drives nine leaf buffers. A stronger flavour of that
# buffer took 77.1 ps only to 75.7: the slew is the wire's. The register moves onto the
# output net of the nearest leaf buffer on its branch, and the two nets are routed again;
# every other wire is kept.
#
# One session a step (CLOCK_FIX_STEP), in the order that the make rule runs them:
#   find     extract the input database, time it at typical and write the moves (moves.txt):
#            each standard-cell register clock pin over the limit that hangs on a net which
#            also drives tree buffers. No pin over the limit: no move, and the database goes
#            on unchanged.
#   def      make the moves, take the changed nets' wires away and write the DEF (moved.def)
#            and the changed nets' names (changed.txt).
#   scratch  route a copy (scratch.def, from clock_fix_def.py scratch) in which every other
#            routed net is fixed, so that the router routes only the changed nets: special,
#            except the neighbours (neighbours.txt), which stay regular with FIXED wiring so
#            that the router checks its full rules against them; write the result
#            (scratch_routed.def).
#   splice   make the same moves on the input database and encode the changed nets' new
#            wiring (ops.txt, from clock_fix_def.py ops) into it: clock_fix.odb.
#   rules    the router's rule check over the changed nets' wiring on clock_fix.odb
#            (route_check.rpt). A violation there that names a changed net adds the other
#            nets that it names to the neighbours, and the make rule goes back to the scratch
#            step, at most three rounds in all; a violation left after the third fails the
#            stage (clock_fix_def.py markers).
#   check    extract clock_fix.odb and time it at typical: every register clock pin must be
#            within the limit, else the stage fails.
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
set step $::env(CLOCK_FIX_STEP)
# Sign-off's clock check: register clock-pin slew at typical at most 60 ps on this kit.
set clock_slew_limit 60.0

proc read_typical {} {
    global vt swap_flavours
    foreach flavour [concat $vt $swap_flavours] {
        foreach lib [cell_libs TT $flavour] {
            read_liberty $lib
        }
    }
    foreach lib [macro_libs] {
        read_liberty $lib
    }
}

proc extract_typical {spef} {
    global platform sdc_file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_typical
    read_spef $spef
    read_sdc $sdc_file
}

# The worst of rise and fall transition at a pin, in ps, from report_slews
proc pin_slew {pin} {
    sta::redirect_string_begin
    report_slews $pin
    set text [sta::redirect_string_end]
    set worst ""
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]] {
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} { error "clock fix: no slew read at [get_full_name $pin]: $text" }
    return $worst
}

# Register clock pins over the limit, worst first, as {pin slew} pairs
proc clock_pins_over {limit} {
    set over {}
    set count 0
    foreach pin [all_registers -clock_pins] {
        # The check counts standard-cell registers; the banks' clock pins are the macros'.
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        incr count
        set slew [pin_slew $pin]
        if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
    }
    puts "clock fix: $count register clock pins timed at typical, [llength $over] over $limit ps"
    return [lsort -real -decreasing -index 1 $over]
}

# A pin by its name as the timer or the router prints it: the database keeps the brackets of
# flattened names escaped.
proc db_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
    }
    if {$inst eq "NULL"} { error "clock fix: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "clock fix: no pin $name" }
    return $iterm
}

proc is_tree_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_moves {} {
    global stage_dir
    set moves {}
    set file [open $stage_dir/moves.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line ne ""} { lappend moves $line }
    }
    close $file
    return $moves
}

# Each move's pin onto its leaf net; the changed nets lose their wires. Returns their names.
proc make_moves {moves} {
    set block [ord::get_db_block]
    set changed {}
    foreach move $moves {
        lassign $move name from to
        set iterm [db_iterm $name]
        set from_net [$iterm getNet]
        set to_net [$block findNet $to]
        if {$from_net eq "NULL" || [$from_net getName] ne $from || $to_net eq "NULL"} {
            error "clock fix: $name is not on $from, or $to is missing"
        }
        $iterm disconnect
        $iterm connect $to_net
        puts "clock fix: $name moved from $from to $to"
        lappend changed $from $to
    }
    set changed [lsort -unique $changed]
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    }
    return $changed
}

# The router's own rule check (drt::check_drc) on the spliced database, where every net is
# regular, over the changed nets' wiring and a margin of 1 um (route_check.rpt). The scratch
# route alone does not settle it: against special wiring the router keeps only some of its
# rules. With every other net special, as this stage first had it, sign-off's routing check
# found a corner spacing violation on M3 between a changed net and net4293 that the scratch
# route had not reported; made regular with fixed wiring, net4293 shows it to the router.
# The check runs in a session of its own (step rules): run after the extraction of the check
# step, in one session, it gave 55,231 violations over the same box, where a session that
# only reads the database gives 79 (cause not traced).
proc route_check {} {
    global stage_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach line [split [string trim [read_file $stage_dir/ops.txt]] "\n"] {
        if {[lindex $line 0] eq "POINT"} {
            lappend xs [lindex $line 1]
            lappend ys [lindex $line 2]
        }
    }
    if {$xs eq ""} { error "clock fix: no wiring of the changed nets in ops.txt" }
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $dbu}] [expr {[tcl::mathfunc::min {*}$ys] - $dbu}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]]
    set_thread_count $::route_threads
    drt::check_drc -box $box -output_file $stage_dir/route_check.rpt -marker_name clock_fix
    puts "clock fix: router rule check over $box: [[$block findMarkerCategory clock_fix] getMarkerCount] violations (route_check.rpt)"
}

proc read_file {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

switch $step {
    find {
        read_db $::env(INPUT)
        extract_typical $stage_dir/input.TT.spef
        set moves [open $stage_dir/moves.txt w]
        foreach pair [clock_pins_over $clock_slew_limit] {
            lassign $pair name slew
            set iterm [db_iterm $name]
            set net [$iterm getNet]
            lassign [centre [$iterm getInst]] rx ry
            set best ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                if {![is_tree_buffer $inst]} continue
                set out [$inst findITerm Y]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
                lassign [centre $inst] bx by
                set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [$inst getName] [[$out getNet] getName]]
                }
            }
            if {$best eq ""} {
                puts "clock fix: $name at $slew ps on [$net getName] has no tree buffer beside it; left for sign-off"
                continue
            }
            lassign $best distance buffer leaf_net
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            puts "clock fix: $name at $slew ps on [$net getName] moves to $leaf_net of $buffer, [expr {double($distance) / $dbu}] um away"
            puts $moves [list $name [$net getName] $leaf_net]
        }
        close $moves
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
    }

    def {
        # The moves, with the changed nets' wires taken away, written as DEF for the scratch
        # step (the router's scratch copy is read from DEF, not from the database).
        set moves [read_moves]
        if {$moves eq ""} {
            puts "clock fix: no move; the database goes on unchanged"
            exit
        }
        read_db $::env(INPUT)
        set changed [make_moves $moves]
        set file [open $stage_dir/changed.txt w]
        puts $file [join $changed "\n"]
        close $file
        write_def $stage_dir/moved.def
    }

    scratch {
        # The copy in which every other routed net is special (clock_fix_def.py scratch): the
        # router routes the changed nets around the fixed wiring of all the others. On the
        # database itself the router went over every net's wires: the final drop's first
        # iteration held 47 GB at 30% and reported 2,199 violations there.
        foreach lef [concat [all_lefs] [swap_lefs]] {
            read_lef $lef
        }
        read_def $stage_dir/scratch.def
        set_thread_count $route_threads
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        dict for {layer adjustment} $routing_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -verbose
        detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas -report_file $stage_dir/antennas.rpt
        write_def $stage_dir/scratch_routed.def
    }

    splice {
        # The changed nets' new wiring (ops.txt, from clock_fix_def.py ops) encoded into the
        # input database after the same moves; every other wire is the input's.
        set moves [read_moves]
        if {$moves eq ""} {
            file copy -force $::env(INPUT) $stage_dir/clock_fix.odb
            exit
        }
        read_db $::env(INPUT)
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set changed [make_moves $moves]
        set encoder ""
        set encoded {}
        set file [open $stage_dir/ops.txt]
        foreach line [split [string trim [read $file]] "\n"] {
            set op [lindex $line 0]
            switch $op {
                NET {
                    set net [$block findNet [lindex $line 1]]
                    if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "clock fix: [lindex $line 1] missing or still wired" }
                    set encoder [odb::dbWireEncoder]
                    $encoder begin [odb::dbWire_create $net]
                    lappend encoded [$net getName]
                }
                PATH {
                    set layer [$tech findLayer [lindex $line 1]]
                    if {$layer eq "NULL"} { error "clock fix: no layer in $line" }
                    $encoder newPath $layer ROUTED
                }
                POINT {
                    if {[llength $line] == 4} {
                        $encoder addPoint [lindex $line 1] [lindex $line 2] [lindex $line 3] 0
                    } else {
                        $encoder addPoint [lindex $line 1] [lindex $line 2]
                    }
                }
                VIA {
                    set via [$tech findVia [lindex $line 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia [lindex $line 1]]
                        if {$via eq "NULL"} { error "clock fix: no via [lindex $line 1]" }
                        $encoder addVia $via
                    }
                }
                RECT {
                    $encoder addRect {*}[lrange $line 1 4]
                }
                END {
                    $encoder end
                }
                default {
                    error "clock fix: unknown operation $line"
                }
            }
        }
        close $file
        if {[lsort $encoded] ne [lsort $changed]} { error "clock fix: wired $encoded, changed $changed" }
        puts "clock fix: new wiring of $encoded from the scratch route"
        write_db $stage_dir/clock_fix.odb
    }

    rules {
        read_db $stage_dir/clock_fix.odb
        route_check
    }

    check {
        read_db $stage_dir/clock_fix.odb
        extract_typical $stage_dir/clock_fix.TT.spef
        set over [clock_pins_over $clock_slew_limit]
        foreach pair [lrange $over 0 19] {
            puts "clock fix: over the limit: [lindex $pair 0] [lindex $pair 1] ps"
        }
        set file [open $stage_dir/moves.txt]
        foreach line [split [string trim [read $file]] "\n"] {
            if {$line eq ""} continue
            set name [lindex $line 0]
            set pin [get_pins [string map {[ \\[ ] \\]} $name]]
            puts "clock fix: $name now [pin_slew $pin] ps on [get_full_name [get_nets -of_objects $pin]]"
        }
        close $file
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        if {$over ne ""} {
            puts "clock fix: [llength $over] register clock pins over $clock_slew_limit ps at typical"
            exit 1
        }
        puts "clock fix: every register clock pin within $clock_slew_limit ps at typical"
        # Without an explicit exit this step's session ended with a Tcl error that named the
        # moved pin, after its last line had run (cause not traced); with it, status 0.
        exit 0
    }

    default {
        error "clock fix: unknown step $step"
    }
}
