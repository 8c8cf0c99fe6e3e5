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
# the die, named, since an image of the fitted view alone failed to write (GUI-0078)
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1500 $::env(IMAGE_PNG)
exit
