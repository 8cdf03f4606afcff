read_db $::env(FLOW_IMAGE_DB)
set stem $::env(FLOW_IMAGE_STEM)
set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) / 1600.0}]

# Without a display only save_image's own options set what is drawn.
set no_supplies [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution $resolution {*}$no_supplies ${stem}_layout.png
save_image -resolution $resolution {*}$no_supplies \
    -display_option {{Heat Maps/Placement Density} true} ${stem}_density.png
save_image -resolution $resolution {*}$no_supplies \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_congestion.png
