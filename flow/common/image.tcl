# usage: openroad -gui with IMAGE_ODB and IMAGE_PNG set; Qt runs offscreen
read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/V5" visible false
gui::set_display_controls "Layers/V6" visible false
gui::set_display_controls "Blockages/*" visible true
gui::fit
save_image -width 1500 $::env(IMAGE_PNG)
exit
