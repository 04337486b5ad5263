# A bad input for the logic-sources check: one logic buffer takes its input from another flop
read_db $::env(ODB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
        lappend flops $inst
        if {[llength $flops] == 2} break
    }
}
lassign $flops first second
set load ""
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { set load $iterm; break }
}
if {$load eq ""} { error "no logic load on [$first getName]" }
$load disconnect
$load connect [[$second findITerm QN] getNet]
puts "rewired [[$load getInst] getName]/[[$load getMTerm] getName] from [$first getName] to [$second getName]"
write_db $::env(OUTPUT)
