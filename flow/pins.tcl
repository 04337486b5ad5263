# Pin placement, the same for both revisions

set block [ord::get_db_block]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set unplaced [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pins alternate between the edge's two layers, stepping along the edge from start.
proc place_along {side names start step} {
    global side_layers die_width die_height unplaced
    set layers [dict get $side_layers $side]
    set position $start
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
        switch $side {
            west  { set location [list 0 $position]; set size [list 0.2 $width] }
            east  { set location [list $die_width $position]; set size [list 0.2 $width] }
            north { set location [list $position $die_height]; set size [list $width 0.2] }
            south { set location [list $position 0]; set size [list $width 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set found [lsearch -exact $unplaced $name]
        if {$found < 0} { error "pin $name is not a port of the design or is placed twice" }
        set unplaced [lreplace $unplaced $found $found]
        set position [expr {$position + $step}]
        incr index
    }
}

proc cluster_pins {n} {
    return [concat clu${n}_valid [bus clu${n}_data 96] cmp${n}_valid cmp${n}_ready [bus cmp${n}_data 48]]
}

# Cluster ports: eight sections on each long edge, cluster 0 and 8 at the north end
set section [expr {$core_height / 8.0}]
dict for {n side} $cluster_side {
    set slot [expr {$n % 8}]
    set pins [cluster_pins $n]
    set step [expr {-$section / ([llength $pins] + 1)}]
    set top [expr {$core_margin + $core_height - $slot * $section}]
    place_along $side $pins [expr {$top + $step}] $step
}

# North: clock and reset at the centre, command link to the west, export link to the east
set centre [expr {$die_width / 2.0}]
set north_step 0.24
place_along north {clk rst_n} [expr {$centre - $north_step / 2.0}] $north_step
set command [concat cmd_valid cmd_ready [bus cmd_data 128]]
place_along north [lreverse $command] [expr {$centre - 2.0 - $north_step * [llength $command]}] $north_step
place_along north [concat exp_valid exp_ready [bus exp_data 128]] [expr {$centre + 2.0}] $north_step

# South: raster output at the centre, APB to the west, scan to the east
set south_step 0.24
set raster [concat ras_valid ras_ready [bus ras_data 256]]
set raster_start [expr {$centre - $south_step * [llength $raster] / 2.0}]
place_along south $raster $raster_start $south_step
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr]
place_along south $apb [expr {$raster_start - 2.0 - $south_step * [llength $apb]}] $south_step
set scan [concat scan_en [bus scan_in 16] [bus scan_out 16]]
place_along south $scan [expr {$raster_start + $south_step * [llength $raster] + 2.0}] $south_step

if {[llength $unplaced]} {
    error "ports without a place: [lrange $unplaced 0 20]"
}
