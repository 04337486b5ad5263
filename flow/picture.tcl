# Layout picture of a database, headless. The grid's wires are removed from the
# session's copy first, since they would hide the cells; nothing is written back.
# With CELLS_ONLY=1 the signal wires and the fill go too, so that the macros, channels
# and cell rows of a routed database stay legible.
read_db $::env(ODB)
set cells_only [expr {[info exists ::env(CELLS_ONLY)] && $::env(CELLS_ONLY)}]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {$cells_only && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$cells_only} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
save_image -resolution 0.25 $::env(IMAGE)
