read_db $::env(LAYOUT_ODB)

# An offscreen session has no window size yet, so every image names its area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# PLACEMENT DENSITY
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -resolution 4 $::env(LAYOUT_DIR)/layout.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# ROUTING CONGESTION
# The heat map needs the global router's grid, so the stored guides are routed again with the flow's settings.
source $::env(PROJECT_DIR)/flow/fastroute.tcl
global_route -allow_congestion
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution 4 $::env(LAYOUT_DIR)/congestion.png
