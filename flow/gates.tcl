# Clock gates split by placement before the tree
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
open_stage $::env(INPUT)

# Synthesis gives each enable one gate, with up to 280 registers spread over the block. The tree
# builder then puts the gate high in the tree, and its enable loses most of a cycle to the
# subtree below it. Each gate is therefore copied until every copy drives at most gate_fanout
# registers within gate_span (half-perimeter), and each copy is placed among its own registers.
# The tree builder clusters no net under 200 sinks, so a spread group gets two leaf buffers
# whose wires cross it. Groups of 157 um gave 67 ps at the clock pins, against a limit of 60.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Splits a set of clock pins in half along its longer side until each part is small enough
proc split_sinks {sinks limit span} {
    if {[llength $sinks] <= 1} { return [list $sinks] }
    set keyed {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lmap entry $keyed { lindex $entry 0 }]
    set ys [lmap entry $keyed { lindex $entry 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width + $height <= $span} { return [list $sinks] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $keyed]] { lindex $entry 2 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre_of {sinks} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]

set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $gate} { lappend sinks $iterm }
    }
    set groups [split_sinks $sinks $gate_fanout [um $gate_span]]
    $gate setLocation {*}[centre_of [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[centre_of $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock gates: [llength $gates], copies added: $copies, at most $gate_fanout registers within $gate_span um each"

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
# The copies load the enables and the scan enable's leaf buffers, which repair must also see.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
check_placement -verbose
report_design_area
save_stage gates
