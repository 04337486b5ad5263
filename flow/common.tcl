# Shared steps of the OpenROAD stages
source [file dirname [info script]]/settings.tcl
source $platform/liberty_suppressions.tcl

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]
set_thread_count $threads

# Standard cells first, so that the session's units are ps and fF
proc read_corner_libs {} {
    global corners
    define_corners slow fast
    # The banks have one typical view, read again for the second corner.
    suppress_message STA 1140
    foreach {corner tag} [lrange $corners 0 3] {
        foreach lib [concat [cell_libs $tag] [driver_lib $tag] [macro_libs]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc bar_cells {} {
    set_dont_use [get_lib_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}]
}

# The hold buffers (HB*) fall under the platform's bar on *xp* sizes. They are freed for hold
# repair only, where one replaces two or three plain buffers.
proc free_hold_cells {} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
}

proc set_parasitic_estimates {} {
    global platform m8_m9_rc
    source $platform/setRC.tcl
    # The platform's values put M5 to M7 capacitance 10 to 32% below extraction and M2 and M3
    # resistance 55% and 16% above it, so every path that missed after routing had a long
    # M5 to M7 wire. These are fitted to the second pass's extraction of 130,000 routed nets.
    foreach {layer resistance capacitance} {M2 0.0297 0.1889 M3 0.0313 0.1645 M4 0.0180 0.1926
                                            M5 0.0190 0.1894 M6 0.0119 0.1889 M7 0.0125 0.1948} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    dict for {layer resistance} $m8_m9_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    # The platform's clock estimate is M3-like; the tree will be routed on M5.
    set_wire_rc -clock -layer M5
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with scan_en held every
# register behind a clock gate is untimed in shift mode. Hold the scan flops' SE pins instead
# and leave the gates' enables free.
proc open_shift_gates {} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -filter {ref_name =~ SDF*} *]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter {lib_pin_name == SE}]
}

# Everything check_setup prints (unclocked registers, unconstrained endpoints, loops and the
# rest); empty when the constraints time every register
proc setup_problems {} {
    sta::redirect_string_begin
    check_setup -verbose
    return [string trim [sta::redirect_string_end]]
}

proc open_stage {odb} {
    global sdc_file
    read_db $odb
    read_corner_libs
    bar_cells
    read_sdc $sdc_file
    set_parasitic_estimates
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
}

proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
