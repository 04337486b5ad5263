# Scan chains stitched by placement, sourced after global placement. Each clock domain gets its
# own chains, cut from one serpentine walk over bands of the core, starting at the south edge.

set block [ord::get_db_block]
set port_clocks {clk core_clk pclk apb_clk}
set band_height 5.0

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

set domain_of [dict create]
set flops_in [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_root $inst]
    if {![dict exists $port_clocks $port]} { error "[$inst getName] is clocked from port $port" }
    set domain [dict get $port_clocks $port]
    dict set domain_of $inst $domain
    dict lappend flops_in $domain $inst
}

# First stages of synchronizers: fed by a flop of the other domain
set first_stages [dict create]
dict for {inst domain} $domain_of {
    set source [data_source $inst]
    if {$source ne "NULL" && [dict get $domain_of $source] ne $domain} {
        dict set first_stages $inst 1
    }
}

proc serpentine {insts} {
    global band_height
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
        $iterm connect $net
    }
    return $net
}

set chain 0
set report {}
foreach {domain count} $scan_chains {
    if {![dict exists $flops_in $domain]} { error "no flops in $domain" }
    set order [serpentine [dict get $flops_in $domain]]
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

        set previous [scan_net "scan_in\[$chain\]"]
        set position 0
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst $chain $position]
            incr position
        }

        # scan_out is driven by a buffer from the last flop
        set port_net [scan_net "scan_out\[$chain\]"]
        set driver [driver_of $port_net]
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
# scan_en reaches every SE pin through leaf buffers over 10 um squares and trunk buffers over
# 50 um squares, placed at the middle of their loads; repair sizes them afterwards.
proc buffer_groups {pins size prefix master driver_net} {
    set block [ord::get_db_block]
    set step [expr {round($size * [$block getDbUnitsPerMicron])}]
    set groups [dict create]
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        dict lappend groups "[expr {$x / $step}],[expr {$y / $step}]" $pin
    }
    set buffers {}
    set index 0
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $members {
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set net [odb::dbNet_create $block "$prefix${index}_net"]
        set buffer [odb::dbInst_create $block $master "$prefix$index"]
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        foreach pin $members { $pin connect $net }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
        incr index
    }
    return $buffers
}

set enable_pins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        lappend enable_pins $pin
    }
}
set scan_enable [scan_net scan_en]
set db [ord::get_db]
set leaf_inputs [buffer_groups $enable_pins 10.0 scan_enable_leaf [$db findMaster BUFx4_ASAP7_75t_$vt] $scan_enable]
foreach pin $leaf_inputs { $pin disconnect }
set trunk_inputs [buffer_groups $leaf_inputs 50.0 scan_enable_trunk [$db findMaster BUFx8_ASAP7_75t_$vt] $scan_enable]
puts "scan_en: [llength $enable_pins] pins, [llength $leaf_inputs] leaf and [llength $trunk_inputs] trunk buffers"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

global_connect
puts "scan chains:\n[join $report \n]"
puts "synchronizer first stages: [dict size $first_stages]"
