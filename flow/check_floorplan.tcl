# Floorplan and scan check on a placed database and the flow settings (exit 1 on any failure)
source [file dirname [info script]]/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
    source $::env(SETTINGS_OVERRIDE)
}
read_db $::env(ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

# Targets of the floorplan
set target_utilization 52.0
set utilization_tolerance 5.0
set minimum_channel 8.0
set target_chains {core_clk 15 apb_clk 1}
set top_layer M7
set bump_pitch 40.0

# Settings against the targets
dict for {n side} $cluster_side {
    set expected [expr {$n < 8 ? "west" : "east"}]
    verdict "settings clu$n side" [expr {$side eq $expected}] "$side, expected $expected"
}
if {[dict size $cluster_side] != 16} {
    verdict "settings clusters" 0 "[dict size $cluster_side] cluster ports, expected 16"
}
foreach {side layers} {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}} {
    verdict "settings $side layers" [expr {[lsort [dict get $side_layers $side]] eq $layers}] [dict get $side_layers $side]
}
foreach name {pin_channel shared_channel} {
    verdict "settings $name" [expr {[set $name] >= $minimum_channel}] "[set $name] um"
}
lassign $utilization_band low high
verdict "settings utilization band" \
    [expr {$low <= $target_utilization && $high >= $target_utilization && $high - $low <= 2 * $utilization_tolerance}] "$low to $high %"
verdict "settings signal layers" [expr {[lindex $signal_layers end] eq $top_layer && [lindex $clock_layers end] eq $top_layer}] \
    "signal $signal_layers, clock $clock_layers"
verdict "settings M9 straps" [expr {[lindex [dict get $strap M9] 2] <= $bump_pitch}] \
    "each rail every [lindex [dict get $strap M9] 2] um, bumps at most $bump_pitch apart"
verdict "settings scan chains" [expr {$scan_chains eq $target_chains}] $scan_chains

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f %% of %.0f um2 (target %.0f +- %.0f)" $utilization $core_area $target_utilization $utilization_tolerance]

# Macros: inside the core, no overlap, R0 or MY, pins towards a facing bank or the centre
verdict "macro count" [expr {[llength $macros] == 16}] "[llength $macros] macros"
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orientation]
}
dict for {inst box} $boxes {
    lassign $box x1 y1 x2 y2 orientation
    set name [$inst getName]
    set inside [expr {$x1 >= [$core xMin] && $y1 >= [$core yMin] && $x2 <= [$core xMax] && $y2 <= [$core yMax]}]
    verdict "macro $name inside core" $inside "[microns $x1] [microns $y1] [microns $x2] [microns $y2]"
    verdict "macro $name orientation" [expr {$orientation in {R0 MY}}] $orientation
    verdict "macro $name placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]

    # Pins sit on the left edge of the master, so R0 faces west and MY faces east.
    set direction [expr {$orientation eq "MY" ? 1 : -1}]
    set pin_x [expr {$direction > 0 ? $x2 : $x1}]
    set nearest ""
    set gap [expr {$direction > 0 ? [$core xMax] - $pin_x : $pin_x - [$core xMin]}]
    dict for {other other_box} $boxes {
        if {$other eq $inst} continue
        lassign $other_box ox1 oy1 ox2 oy2 other_orientation
        if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
            verdict "macro $name overlap" 0 "overlaps [$other getName]"
        }
        if {$oy1 >= $y2 || $oy2 <= $y1} continue
        set distance [expr {$direction > 0 ? $ox1 - $pin_x : $pin_x - $ox2}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    set faces_partner [expr {$nearest ne "" && [lindex [dict get $boxes $nearest] 4] ne $orientation}]
    set faces_centre [expr {$direction * ($centre - $pin_x) > 0}]
    verdict "macro $name pins face the logic" [expr {$faces_partner || $faces_centre}] \
        [expr {$faces_partner ? "pair with [$nearest getName]" : "towards the centre: $faces_centre"}]
    verdict "macro $name pin channel" [expr {[microns $gap] >= $minimum_channel}] [format "%.2f um" [microns $gap]]
}

# Pins: side and layer of every port, clusters in order along their edge
set die [$block getDieArea]
proc expected_side {name} {
    global cluster_side
    if {[regexp {^(?:clu|cmp)(\d+)_} $name -> n]} { return [expr {$n < 8 ? "west" : "east"}] }
    if {[regexp {^(clk|rst_n|cmd_|exp_)} $name]} { return north }
    return south
}
set pin_failures 0
set cluster_span {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        verdict "pin $name" 0 "not placed"
        incr pin_failures
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } \
    elseif {[$box yMin] <= [$die yMin]} { set side south } elseif {[$box yMax] >= [$die yMax]} { set side north } \
    else { set side inside }
    set expected [expected_side $name]
    if {$side ne $expected || $layer ni [dict get $side_layers $expected] || $layer ni {M4 M5 M6 M7}} {
        verdict "pin $name" 0 "$side $layer, expected $expected on [dict get $side_layers $expected]"
        incr pin_failures
    }
    if {[regexp {^(?:clu|cmp)(\d+)_} $name -> n]} {
        dict lappend cluster_span $n $y
    }
}
verdict "pin sides and layers" [expr {$pin_failures == 0}] "$pin_failures misplaced"
foreach first {0 8} {
    for {set n $first} {$n < $first + 7} {incr n} {
        set next [expr {$n + 1}]
        set below [tcl::mathfunc::max {*}[dict get $cluster_span $next]]
        set above [tcl::mathfunc::min {*}[dict get $cluster_span $n]]
        verdict "pin order clu$n above clu$next" [expr {$below < $above}] "[microns $above] over [microns $below]"
    }
}

# Scan chains, once stitched: one domain each, the counts per domain, not ending on a synchronizer
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

set stitched [expr {[[$block findNet "scan_in\[0\]"] getITerms] ne ""}]
if {!$stitched} {
    puts "NOTE scan chains: not stitched yet"
} else {
    set domain_count {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [$block findNet "scan_in\[$chain\]"]
        set flops {}
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
            if {$next eq "" || [llength $flops] > 100000} break
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        set domains [lsort -unique [lmap inst $flops { clock_port $inst }]]
        set ends_at_port 0
        foreach iterm [$net getITerms] {
            set out [[$iterm getInst] findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getName] eq "scan_out\[$chain\]"} { set ends_at_port 1 }
        }
        set last [lindex $flops end]
        set last_is_first_stage [expr {$last ne "" && [string match *sync_stage1* [$last getName]]}]
        verdict "scan chain $chain" [expr {[llength $flops] > 0 && [llength $domains] == 1 && $ends_at_port && !$last_is_first_stage}] \
            "[llength $flops] flops, clock port $domains, reaches scan_out: $ends_at_port, ends on a first stage: $last_is_first_stage"
        if {[llength $domains] == 1} { dict incr domain_count $domains }
    }
    set expected_ports [dict create clk [dict get $target_chains core_clk] pclk [dict get $target_chains apb_clk]]
    verdict "scan chains per clock" [expr {[lsort -stride 2 $domain_count] eq [lsort -stride 2 $expected_ports]}] $domain_count
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
