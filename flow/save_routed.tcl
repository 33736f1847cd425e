read_db $::env(LAYOUT_ODB)

# An offscreen session has no window size yet, so the image names its area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# ROUTED LAYOUT
# Fill cells and the TopMetal1 straps hide the wiring, so they are left out of the picture.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution 3 $::env(LAYOUT_DIR)/routed.png
