# Hand-off views of the final routed database, one step a session (HANDOFF_STEP)
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set step $::env(HANDOFF_STEP)
read_db $::env(INPUT)

# One corner's cells in every flavour that the ECO can leave, and the banks' typical views.
# Views and reports load one corner a session, since with several loaded the fast view took
# the slow clock-to-output.
proc read_one_corner {tag} {
    global vt swap_flavours
    foreach flavour [concat $vt $swap_flavours] {
        foreach lib [cell_libs $tag $flavour] {
            read_liberty $lib
        }
    }
    foreach lib [macro_libs] {
        read_liberty $lib
    }
}

switch $step {
    lef {
        write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
    }

    spef {
        # The platform has one extraction rule set, so the SS, TT and FF files hold the same
        # extraction. Each corner still gets its own file, so that a later rule set drops in.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $stage_dir/$design.TT.spef
        foreach tag {SS FF} {
            file copy -force $stage_dir/$design.TT.spef $stage_dir/$design.$tag.spef
        }
    }

    model {
        # The SDC has no set_driving_cell: write_timing_model would add the clock port's driver
        # to every arc, and the top would read hold 23 ps better than flat timing does.
        set tag $::env(HANDOFF_CORNER)
        read_one_corner $tag
        read_spef $stage_dir/$design.$tag.spef
        read_sdc $sdc_file
        write_timing_model -library_name ${design}_$tag -cell_name $design $stage_dir/${design}_$tag.lib
    }

    timing {
        # Setup at SS and hold at FF, each mode in its own session
        set tag $::env(HANDOFF_CORNER)
        set mode $::env(HANDOFF_MODE)
        read_one_corner $tag
        read_spef $stage_dir/$design.$tag.spef
        read_sdc $sdc_file
        if {$mode eq "shift"} {
            open_shift_gates
        }
        if {$tag eq "SS"} {
            write_sdc -no_timestamp $stage_dir/$design.$mode.sdc
            set side max
        } else {
            set side min
        }

        # Every register clocked and every endpoint constrained, or no report
        set problems [setup_problems]
        if {$problems ne ""} {
            puts $problems
            error "$mode mode at $tag: check_setup is not clean"
        }

        set report $stage_dir/timing_${mode}_$tag.rpt
        set out [open $report w]
        puts $out "$design, $mode mode at $tag, extracted parasitics\n"
        puts $out "check_setup -verbose: clean\n"
        close $out
        report_worst_slack -$side -digits 1 >> $report
        report_tns -$side -digits 1 >> $report
        report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

        # Chain paths, QN to the next SI, which port paths can push out of the list above
        if {$mode eq "shift"} {
            set si_pins [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*} *] -filter {lib_pin_name == SI}]
            set out [open $report a]
            puts $out "\nChain paths: [llength $si_pins] scan flop SI pins, worst five of each clock"
            close $out
            report_checks -path_delay $side -to $si_pins -group_path_count 5 -format end -digits 1 >> $report
        }
        report_worst_slack -$side -digits 1
        report_tns -$side -digits 1
    }

    ir {
        set tag TT
        read_one_corner $tag
        read_spef $stage_dir/$design.$tag.spef
        read_sdc $sdc_file

        # The platform leaves M8 and M9 without resistance (PSM-0021).
        source $platform/setRC.tcl
        dict for {layer resistance} $m8_m9_rc {
            set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
        }

        # Bank power from the limits file, as sign-off counts it
        set limits [open $::env(LIMITS)]
        foreach line [split [read $limits] "\n"] {
            if {![regexp {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} continue
            set banks [macro_instances $master]
            foreach inst $banks {
                set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
            }
            puts "$master: $milliwatts mW on each of [llength $banks] instances"
        }
        close $limits

        # Bump feed points, one per line of a voltage source file. Each gets a 1 um square, the
        # points' own spacing along a strap, so a bump covers its pad's length of strap.
        set supply [sta::OperatingConditions_voltage [sta::default_operating_conditions]]
        set feeds [dict create]
        set bumps [open $::env(BUMPS)]
        foreach line [split [read $bumps] "\n"] {
            if {[regexp {^(\w+) = \[} $line -> net]} continue
            if {[regexp {\["\w+", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
                dict lappend feeds $net [list $x $y]
            }
        }
        close $bumps

        foreach {net volts} [list VDD $supply VSS 0.0] {
            if {![dict exists $feeds $net]} { error "no $net sources in $::env(BUMPS)" }
            set sources $stage_dir/ir_$net.vsrc
            set out [open $sources w]
            foreach point [dict get $feeds $net] {
                puts $out [format "%.3f,%.3f,1.0,%.3f" {*}$point $volts]
            }
            close $out
            set count [llength [dict get $feeds $net]]

            set report $stage_dir/ir_$net.rpt
            set out [open $report w]
            puts $out "$design, static IR drop on $net at $tag, func mode, default activity"
            puts $out "Sources: $count feed points of the bumps in [file tail $::env(BUMPS)], at [format %.3f $volts] V"
            puts $out "Resistance set on [join [lmap {layer value} $m8_m9_rc { string cat "$layer $value" }] { and }]\n"
            close $out
            tee -append -file $report [list analyze_power_grid -net $net -vsrc $sources \
                -voltage_file $stage_dir/ir_$net.voltage.csv]
        }
    }

    default {
        error "unknown HANDOFF_STEP $step"
    }
}
