# CI checks on a placed database: constraints in both modes, macros and supplies (exit 1 on any failure)
source [file dirname [info script]]/common.tcl
read_db $::env(INPUT)
read_corner_libs
bar_cells
set_parasitic_estimates

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr failures }
}

# Constraints of the mode: every name matches, and check_setup is clean
foreach mode [list $::env(MODE)] {
    sta::redirect_string_begin
    set read_error [catch { read_sdc constraints/$design.$mode.sdc } message]
    set sdc_text [sta::redirect_string_end]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $sdc_text]
    verdict "$mode sdc read" [expr {!$read_error && !$unmatched}] \
        [expr {$read_error ? $message : "$unmatched warnings [string trim $sdc_text]"}]

    if {$mode eq "shift"} {
        open_shift_gates
    }

    set problems [setup_problems]
    verdict "$mode check_setup" [expr {$problems eq ""}] [expr {$problems ne "" ? $problems : "clean"}]
}

# Macros: inside the core, on the manufacturing grid, pins on M4 tracks, no overlap
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict "macros" [expr {[llength $macros] == 16}] "[llength $macros] placed"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set legal [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                     [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] &&
                     $x % $grid == 0 && $y % $grid == 0 && [$inst isFixed]}]
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - $track_origin) % $track_step != 0} { incr off_track }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set legal 0
            puts "  $name overlaps [$other getName]"
        }
    }
    verdict "macro $name" [expr {$legal && !$off_track}] "at $x $y [$inst getOrient], $off_track pins off the M4 tracks"
}

# Supplies: every supply pin on its net, and both grids whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} { incr open_pins }
    }
}
verdict "supply pins" [expr {$open_pins == 0}] "$open_pins unconnected"
foreach net {VDD VSS} {
    # Before detailed placement the cells are off their rails, so only the grid itself is judged.
    set grid_error [catch { check_power_grid -net $net -floorplanning } message]
    verdict "power grid $net" [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

if {$failures} {
    puts "ci_checks: $failures failures"
    exit 1
}
puts "ci_checks: all passed"
