# Scan chain procedures, used by the stitch after global placement and again after the tree

set port_clocks {clk core_clk pclk apb_clk}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            set input [single_input $source]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    error "no clock port found behind [$inst getName]"
}

# The flop that feeds a D pin, through buffers and inverters
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match SDF* [[$source getMaster] getName]]} { return $source }
        set input [single_input $source]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return NULL
}

# Scan flops by clock domain, and the first stages of synchronizers
proc scan_domains {} {
    global port_clocks first_stages
    set domain_of [dict create]
    set flops_in [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set port [clock_root $inst]
        if {![dict exists $port_clocks $port]} { error "[$inst getName] is clocked from port $port" }
        set domain [dict get $port_clocks $port]
        dict set domain_of $inst $domain
        dict lappend flops_in $domain $inst
    }

    # A first stage is fed by a flop of the other domain.
    set first_stages [dict create]
    dict for {inst domain} $domain_of {
        set source [data_source $inst]
        if {$source ne "NULL" && [dict get $domain_of $source] ne $domain} {
            dict set first_stages $inst 1
        }
    }
    return $flops_in
}

proc serpentine {insts {band_height 5.0}} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $units))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc output_net {inst chain position} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_${position}"]
        if {$net eq "NULL"} { error "net scan_chain${chain}_${position} exists already" }
        $iterm connect $net
    }
    return $net
}

# The net after the buffers that repair put behind a scan input port
proc chain_head {chain} {
    set net [scan_net "scan_in\[$chain\]"]
    while {1} {
        set loads [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set next [[$inst findITerm Y] getNet]
        if {$next eq "NULL"} break
        set net $next
    }
    return $net
}

# The first of a string of buffers that serve only the scan output, or the port's driver itself.
# Repair may buffer a chain's last QN net for its logic loads too: such a buffer is left alone,
# since moving its input to the new last flop would feed that flop to the logic.
proc upstream_buffer {driver} {
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[single_input [$driver getInst]] getNet]
        if {$net eq "NULL"} break
        set source [driver_of $net]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        set driver $source
    }
    return $driver
}

# Chains of each domain cut from one ordering of its flops; the last flop drives scan_out
# through a buffer.
proc stitch_chains {flops_in order_proc} {
    global scan_chains first_stages scan_buffer
    set block [ord::get_db_block]
    set chain 0
    set report {}
    foreach {domain count} $scan_chains {
        if {![dict exists $flops_in $domain]} { error "no flops in $domain" }
        set order [$order_proc [dict get $flops_in $domain]]
        set total [llength $order]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set members [lrange $order $first $last]

            # A chain must not end on a synchronizer's first stage.
            for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
                if {![dict exists $first_stages [lindex $members $k]]} break
            }
            if {$k < 0} { error "chain $chain holds only synchronizer first stages" }
            set tail [lindex $members $k]
            set members [concat [lreplace $members $k $k] [list $tail]]

            set previous [chain_head $chain]
            set position 0
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst $chain $position]
                incr position
            }

            # scan_out is driven by a buffer from the last flop
            set port_net [scan_net "scan_out\[$chain\]"]
            set driver [upstream_buffer [driver_of $port_net]]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set input [single_input [$driver getInst]]
                $input disconnect
                $input connect $previous
            } else {
                if {$driver ne "NULL"} { $driver disconnect }
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_out_buffer$chain"]
                [$buffer findITerm A] connect $previous
                [$buffer findITerm Y] connect $port_net
                $buffer setLocation {*}[[lindex $members end] getLocation]
                $buffer setPlacementStatus PLACED
            }
            lappend report [format "chain %2d %-8s %5d flops" $chain $domain [llength $members]]
            incr chain
        }
    }
    return $report
}
