# Logic source of every data input: through buffers and inverters to the driving cell or port
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]

proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} { return "open" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} { return "port [[lindex $ports 0] getName] $inverted" }
            return "undriven $inverted"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
        }
        if {[string match INV* $master]} { set inverted [expr {1 - $inverted}] }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        set net $next
    }
    return "loop $inverted"
}

# Clock pins, scan inputs, scan enables and scan outputs are left out: the tree and the stitch
# change them on purpose.
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB|INV|TAP|FILL|DECAP)} [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[lsearch -exact {CLK clk rclk wclk SI SE} $pin] >= 0} continue
        puts $out "[$inst getName]/$pin [source_of [$iterm getNet]]"
        incr count
    }
}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [string match scan_out* [$port getName]]} continue
    puts $out "port:[$port getName] [source_of [$port getNet]]"
    incr count
}
close $out
puts "logic sources: $count input pins and output ports written to $::env(OUTPUT)"
