# Layout picture of a database, headless: macros, pins and the placement density
read_db $::env(ODB)
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
