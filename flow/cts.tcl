# Banks joined to the clock tree, and repair with propagated clocks
source [file dirname [info script]]/common.tcl
source $flow_dir/settings_route.tcl
set ::clock_tree_built 1
open_stage $::env(INPUT)
estimate_parasitics -placement

# Tree buffers of the free-running clock: the nets below the clock port, through buffers only
proc tree_buffers {root_net} {
    set found {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lappend found $inst
                lappend next [$output getNet]
            }
        }
        set nets $next
    }
    return $found
}

proc late_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [$path arrival]
}

# Each bank gets a clock buffer of its own beside its clock pins, fed from a tree buffer whose
# output leads the registers' mean arrival by about bank_clock_lead plus that buffer's delay,
# trading a picosecond of lead against a micron of distance. An early bank clock pays the
# banks' 50 ps hold with tree delay, not buffers, and the short stub keeps the bank's slew low.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set mean_arrival [mean_clock_arrival core_clk slow]
set target [expr {$mean_arrival - $bank_clock_lead - $bank_buffer_delay}]
set candidates {}
set buffers [tree_buffers $clock_net]
foreach buffer $buffers {
    set arrival [late_arrival "[$buffer getName]/Y"]
    if {$arrival eq ""} continue
    set arrival [sta::time_sta_ui $arrival]
    if {$arrival <= $target + 10.0} {
        lappend candidates [list $buffer $arrival]
    }
}
puts [format "core_clk mean register arrival %.1f ps; %d of %d tree buffers near or before %.1f ps" \
    $mean_arrival [llength $candidates] [llength $buffers] $target]

set bank_index 0
foreach master $macro_masters {
    foreach inst [macro_instances $master] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0} { lappend pins $iterm }
        }
        foreach iterm $pins {
            if {[$iterm getNet] ne "NULL"} { error "[$inst getName] clock pin is already connected" }
        }
        set box [[lindex $pins 0] getBBox]
        set pin_x [expr {[$box xMin] - [um 2.0]}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        set best ""
        set best_cost 1e18
        foreach entry $candidates {
            lassign $entry buffer arrival
            lassign [$buffer getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
            set cost [expr {$distance + abs($target - $arrival)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $buffer $arrival $distance]
            }
        }
        if {$best eq ""} { error "no tree buffer arrives by $target ps" }
        lassign $best source arrival distance

        set name "bank_clock_buffer$bank_index"
        set local [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] $name]
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        [$local findITerm A] connect [[$source findITerm Y] getNet]
        [$local findITerm Y] connect $net
        foreach iterm $pins { $iterm connect $net }
        $local setLocation $pin_x $pin_y
        $local setPlacementStatus PLACED
        puts [format "%s: %s fed from %s (%.1f ps, %.1f um away)" [$inst getName] $name \
            [$source getName] $arrival $distance]
        incr bank_index
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# The port budgets follow the tree, so the SDC is read again once the banks are on it.
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1
puts "after the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $bank_inputs -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $stage_dir/hold_before.rpt

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 8
free_hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
save_stage cts
