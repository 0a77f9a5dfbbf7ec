# ============================================================================
# save_image.tcl  Layout picture of the placed or routed database
# ============================================================================

read_db $::env(BUILD_DIR)/$::env(IMAGE_SOURCE)
file mkdir [file dirname $::env(IMAGE_FILE)]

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

# Signal and clock wires of a routed database
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true

# Microns per pixel: 0.12 by default, IMAGE_RESOLUTION for a smaller picture
set resolution 0.12
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
