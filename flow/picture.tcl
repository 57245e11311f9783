# Moquegua-MCT layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show cells, macros and pins without the supply grid
# The offscreen viewer fails to save after gui::fit, so each picture names its area instead.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set picture $::env(REPORTS_DIR)/layout.png
save_image -area $area -resolution 0.25 $picture
puts "Wrote $picture"

# Show the supply grid alone
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
set picture $::env(REPORTS_DIR)/supply.png
save_image -area $area -resolution 0.25 $picture
puts "Wrote $picture"
