# Layout picture of a database, headless. The grid's wires are removed from the
# session's copy first, since they would hide the cells; nothing is written back.
read_db $::env(ODB)
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $::env(IMAGE)
