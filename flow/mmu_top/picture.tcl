read_db $::env(TOP_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/M8" visible false
gui::fit
save_image -resolution 0.5 $::env(TOP_PICTURE)
exit
