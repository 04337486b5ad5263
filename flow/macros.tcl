# Macro placement. Banks are found by master and taken in name order; all pins face the
# logic that reads them (MY puts the left-edge pins on the right).

set payload [macro_instances fakeram_256x64]
set ring [macro_instances fakeregfile_128x64]
set scoreboard [macro_instances fakeregfile_64x64]
foreach {group count} [list payload 4 ring 4 scoreboard 8] {
    if {[llength [set $group]] != $count} {
        error "expected $count $group banks, found [llength [set $group]]"
    }
}

proc place_bank {inst x y orientation} {
    global core_margin
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
    $inst setPlacementStatus FIRM
}

proc bank_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

set centre [expr {$core_width / 2.0}]
set channels {}

# Payload store: two columns beside the port strips, north half
lassign [bank_size [lindex $payload 0]] width height
set west_x $strip_depth
set east_x [expr {$core_width - $strip_depth - $width}]
# place_macro moves a bank up to one M4 track to put its pins on the tracks, so the top pair
# stands 0.1 um below the core's top edge rather than on it.
set upper_y [expr {$core_height - $height - 0.1}]
set lower_y [expr {$upper_y - $payload_gap - $height}]
place_bank [lindex $payload 0] $west_x $upper_y MY
place_bank [lindex $payload 1] $west_x $lower_y MY
place_bank [lindex $payload 2] $east_x $upper_y R0
place_bank [lindex $payload 3] $east_x $lower_y R0
lappend channels [list [expr {$west_x + $width}] $lower_y [expr {$west_x + $width + $pin_channel}] $core_height]
lappend channels [list [expr {$east_x - $pin_channel}] $lower_y $east_x $core_height]

# Facing pairs share one pin channel; the left bank is mirrored.
proc place_pair {left right x_centre y} {
    global shared_channel
    lassign [bank_size $left] width height
    set left_x [expr {$x_centre - $shared_channel / 2.0 - $width}]
    place_bank $left $left_x $y MY
    place_bank $right [expr {$x_centre + $shared_channel / 2.0}] $y R0
}

proc pair_channel {x_centre bottom top} {
    global shared_channel
    return [list [expr {$x_centre - $shared_channel / 2.0}] $bottom [expr {$x_centre + $shared_channel / 2.0}] $top]
}

# Reorder ring: two pairs stacked at the north centre, below the intake
lassign [bank_size [lindex $ring 0]] width height
set ring_upper [expr {$core_height - $ring_top_clearance - $height}]
set ring_lower [expr {$ring_upper - $pair_gap - $height}]
place_pair [lindex $ring 0] [lindex $ring 1] $centre $ring_upper
place_pair [lindex $ring 2] [lindex $ring 3] $centre $ring_lower
lappend channels [pair_channel $centre $ring_lower [expr {$ring_upper + $height}]]

# Scoreboard: two rows of two pairs, south centre above the retirement logic
lassign [bank_size [lindex $scoreboard 0]] width height
set pair_width [expr {2 * $width + $shared_channel}]
set pair_offset [expr {($pair_width + $scoreboard_gap) / 2.0}]
set score_upper [expr {$scoreboard_bottom + $height + $pair_gap}]
foreach {row y} [list 0 $score_upper 1 $scoreboard_bottom] {
    set first [expr {4 * $row}]
    place_pair [lindex $scoreboard $first] [lindex $scoreboard [expr {$first + 1}]] [expr {$centre - $pair_offset}] $y
    place_pair [lindex $scoreboard [expr {$first + 2}]] [lindex $scoreboard [expr {$first + 3}]] [expr {$centre + $pair_offset}] $y
}
foreach x [list [expr {$centre - $pair_offset}] [expr {$centre + $pair_offset}]] {
    lappend channels [pair_channel $x $scoreboard_bottom [expr {$score_upper + $height}]]
}

# Soft blockages over each channel and its mouths keep the global placer out and leave
# the room to the hold buffers that repair puts in front of the pins.
set block [ord::get_db_block]
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set y1 [expr {max(0.0, $y1 - $mouth_depth)}]
    set y2 [expr {min($core_height, $y2 + $mouth_depth)}]
    set blockage [odb::dbBlockage_create $block \
        [um [expr {$core_margin + $x1}]] [um [expr {$core_margin + $y1}]] \
        [um [expr {$core_margin + $x2}]] [um [expr {$core_margin + $y2}]]]
    $blockage setSoft
}
