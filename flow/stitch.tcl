# Scan chains stitched by placement, sourced after global placement. Each clock domain gets its
# own chains, cut from one serpentine walk over bands of the core, starting at the south edge.
source $flow_dir/chains.tcl
set block [ord::get_db_block]
set report [stitch_chains [scan_domains] serpentine]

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
