# Moquegua-MCT layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show the placement alone
# Routing and the supply grid are hidden, so that the macro pairs, the logic bands, the corridors
# and the columns under the supply stacks show. Fill and taps are hidden, since fill covers those
# columns once the blockages are lifted. The offscreen viewer fails to
# save after gui::fit, so each picture names its area instead.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set picture $::env(REPORTS_DIR)/layout.png
save_image -area $area -resolution 0.25 $picture
puts "Wrote $picture"

# Show the routing alone
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
set picture $::env(REPORTS_DIR)/routing.png
save_image -area $area -resolution 0.25 $picture
puts "Wrote $picture"
