# Clock arrival at the register clock pins at one corner, and the spread of the port registers

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set odb_file $::env(ODB)
set corner $::env(CORNER)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 0.05 * $clock_period_ps}]
set buffer_depth 4
if {![dict exists $corners $corner]} { error "corner $corner is not one of [dict keys $corners]" }
set tag [dict get $corners $corner]
if {![file exists $odb_file]} { error "no database $odb_file" }

read_db $odb_file
set block [ord::get_db_block]

# Libraries of the flavours that the database uses
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} { dict set flavours $flavour 1 }
}
foreach flavour [dict keys $flavours] {
    foreach lib [cell_libs $tag $flavour] { read_liberty $lib }
}
if {![dict exists $flavours R]} { read_liberty [driver_lib $tag] }
foreach lib [macro_libs] { read_liberty $lib }

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
dict for {layer resistance} $m8_m9_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max

# Arrival of the active edge at each register clock pin, midway between early and late, in ps
proc arrivals {clock_name} {
    set found [dict create]
    set half [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master] || [string match fake* $master]} continue
        set falling [regexp {^(SDFL|DFFL)} $master]
        set edge [expr {$falling ? "fall" : "rise"}]
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$path eq "NULL"} { error "no $side arrival at [get_full_name $pin]" }
            lappend times [sta::time_sta_ui [$path arrival]]
        }
        set time [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 - ($falling ? $half : 0.0)}]
        dict set found [get_full_name $inst] $time
    }
    if {[dict size $found] == 0} { error "no register clock pins on $clock_name" }
    return $found
}

# Flops behind a port, through at most buffer_depth buffers and inverters
proc port_flops {bterm} {
    global buffer_depth
    set found {}
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set level 0} {$level <= $buffer_depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$input && ![$iterm isInputSignal]} continue
                if {!$input && ![$iterm isOutputSignal]} continue
                if {[regexp {^(SDF|DFF)} $master] && (($input && $pin eq "D") || (!$input && $pin eq "QN"))} {
                    lappend found [string map {\\ {}} [$inst getName]]
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set other [$inst findITerm [expr {$input ? "Y" : "A"}]]
                    if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

set die [$block getDieArea]
set port_side [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(cmp|clu)\d+_} [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        continue
    }
    foreach name [port_flops $bterm] { dict set port_side $name $side }
}
if {[dict size $port_side] == 0} { error "no port registers found behind the cmp and clu ports" }

# Report
set failed 0
set summary {}
foreach clock_name {core_clk apb_clk} {
    set times [arrivals $clock_name]
    set values [dict values $times]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %s: %d register clock pins, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $corner $clock_name [llength $values] $low $mean $high [expr {$high - $low}]]
    lappend summary [format "%s skew %.1f ps" $clock_name [expr {$high - $low}]]
    if {$clock_name ne "core_clk"} continue

    set worst 0.0
    set worst_name ""
    set counts [dict create west 0 east 0]
    dict for {name side} $port_side {
        if {![dict exists $times $name]} { error "port register $name has no core_clk arrival" }
        dict incr counts $side
        set off [expr {abs([dict get $times $name] - $mean)}]
        if {$off > $worst} {
            set worst $off
            set worst_name $name
        }
    }
    puts [format "%s port registers: %d west, %d east; largest distance from the mean %.1f ps (%s), limit %.1f ps" \
        $corner [dict get $counts west] [dict get $counts east] $worst $worst_name $limit_ps]
    lappend summary [format "port registers within %.1f ps of the mean (limit %.1f)" $worst $limit_ps]
    if {$worst > $limit_ps} { set failed 1 }
}

puts "clock-skew [expr {$failed ? "FAIL" : "PASS"}] $corner: [join $summary {, }]"
if {$failed} { exit 1 }
