# ============================================================================
# save_image.tcl  Layout picture of the placed or routed database
# ============================================================================

read_db $::env(BUILD_DIR)/$::env(IMAGE_SOURCE)
file mkdir [file dirname $::env(IMAGE_FILE)]

# Microns per pixel: 0.12 by default, IMAGE_RESOLUTION for a smaller picture
set resolution 0.12
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# Display controls act only in the GUI, so the picture is drawn there, off
# screen, and the GUI closes after it.  The power grid, fill, taps, the
# spine's routing blockages and the long wires on M6 and above are hidden,
# because they cover the partitions, the SRAMs and the strip.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # Spare clusters over the placement, with IMAGE_SPARES set
  if {[info exists ::env(IMAGE_SPARES)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name spare_* -highlight 0
  }
  # IMAGE_AREA (x0 y0 x1 y1 in um) draws a part of the level only
  if {[info exists ::env(IMAGE_AREA)]} {
    save_image -resolution $::resolution -area $::env(IMAGE_AREA) $::env(IMAGE_FILE)
  } else {
    save_image -resolution $::resolution $::env(IMAGE_FILE)
  }
} false
