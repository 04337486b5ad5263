# Scan chains stitched again once the tree is built. Each chain now takes all registers of one
# clock net before it moves to the next, so that a shift path meets the skew between two leaves
# only where it changes net. The chains stitched in placement order changed leaf at most steps,
# and hold repair then put 6,338 delay cells on their QN-to-SI paths.
source $flow_dir/chains.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock nets in a serpentine over their registers' centroids, and each net's registers likewise
proc leaf_order {insts} {
    global units
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set band [expr {int($sum_y / [llength $members] / (20.0 * $units))}]
        set along [expr {($band % 2 ? -$sum_x : $sum_x) / [llength $members]}]
        lappend keyed [list $band $along $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[serpentine [lindex $entry 2]]
    }
    return $order
}

set flops_in [scan_domains]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
}
set report [stitch_chains $flops_in leaf_order]

# Buffers that served only a scan input are left without loads.
set removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match BUF* $master_name] && ![string match HB* $master_name] && ![string match INV* $master_name]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set swept 1
    }
}

foreach domain [dict keys $flops_in] {
    set nets [dict create]
    foreach inst [dict get $flops_in $domain] {
        dict set nets [[[$inst findITerm CLK] getNet] getName] 1
    }
    puts "$domain: [llength [dict get $flops_in $domain]] scan flops on [dict size $nets] clock nets"
}
puts "scan chains after the tree:\n[join $report \n]"
puts "buffers without loads removed: $removed"
