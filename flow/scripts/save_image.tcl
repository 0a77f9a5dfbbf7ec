# ============================================================================
# save_image.tcl  Layout picture of the placed database
# ============================================================================

read_db $::env(BUILD_DIR)/4_place.odb
file mkdir $::env(BUILD_DIR)/reports

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -resolution 0.12 $::env(BUILD_DIR)/reports/place.png
