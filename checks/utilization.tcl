# Core utilization of a placed or routed database: cells, taps and macros over the core area

set odb_file $::env(ODB)
set low [expr {[info exists ::env(LOW)] ? $::env(LOW) : 40.0}]
set high [expr {[info exists ::env(HIGH)] ? $::env(HIGH) : 65.0}]
if {![file exists $odb_file]} { error "no database $odb_file" }
read_db $odb_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} { error "empty core area in $odb_file" }

# area by kind
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0 decap 0.0]
set count [dict create cells 0 taps 0 macros 0 fill 0 decap 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
        set kind fill
    } elseif {[string match DECAP* $name]} {
        set kind decap
    } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master isBlock]} {
        set kind macros
    } else {
        set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict incr count $kind
}
if {[dict get $count cells] == 0} { error "no standard cells in $odb_file" }

puts [format "%-7s %8s %12s" kind count "area um2"]
foreach kind {cells taps macros fill decap} {
    puts [format "%-7s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "%-7s %8s %12.1f" core "" $core_area]

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set percent [expr {100.0 * $used / $core_area}]
set verdict [expr {$percent >= $low && $percent <= $high ? "PASS" : "FAIL"}]
puts [format "utilization %s: %.1f%% (cells, taps and macros %.0f um2 over core %.0f um2; fill and decap left out), band %g-%g%%" \
    $verdict $percent $used $core_area $low $high]
if {$verdict ne "PASS"} { exit 1 }
