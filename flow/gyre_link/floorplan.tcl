# ============================================================================
# floorplan.tcl  Link partition outline, SRAM placement and pins
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

# The core is as tall as the west column, which holds a replay SRAM with an
# egress SRAM above it.  Its width then follows from the starting
# utilization of standard cells and macros.  Below a least width the north
# row of SRAMs would leave too narrow channels.
set core_margin    1.08
set row_height     0.27
set width_step     1.08
set utilization    [expr {$::env(CORE_UTILIZATION) / 100.0}]
set replay_height  84.0
set replay_width   16.72
set egress_height  33.6
set column_gap     4.32
set north_row      [expr {5 * 8.36}]
set least_channel  10.8
set replay_pin_room 6.48

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu2um [$master getWidth]] * [dbu2um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_height [expr {ceil(($replay_height + $column_gap + $egress_height) / $row_height) * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set least_width [expr {$north_row + 2 * $least_channel + $replay_width + $replay_pin_room}]
set core_width [expr {ceil(max($core_width, $least_width) / $width_step) * $width_step}]
if {$::env(CORE_WIDTH_UM) ne ""} {
  set core_width $::env(CORE_WIDTH_UM)
}
if {$::env(CORE_HEIGHT_UM) ne ""} {
  set core_height $::env(CORE_HEIGHT_UM)
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [dbu2um [$core xMin]]
set core_y0 [dbu2um [$core yMin]]
set core_x1 [dbu2um [$core xMax]]
set core_y1 [dbu2um [$core yMax]]

# ============================================================================
# SRAMs
# ============================================================================

# Every SRAM has its pins on the west edge in R0, so MY turns them east.
# Each macro is placed with its pin edge toward logic.

set replay_data  [order_by_port_bits [insts_of_master fakeram_256x128] rd_out lnk_data output]
set egress       [order_by_port_bits [insts_of_master fakeregfile_128x64] wdata_in xb_data input]
set replay_ctrl  [insts_of_master fakeram7_256x32]

if {[llength $replay_data] != 2 || [llength $egress] != 4 || [llength $replay_ctrl] != 1} {
  error "floorplan: expected 2 fakeram_256x128, 4 fakeregfile_128x64 and 1 fakeram7_256x32"
}

# Replay data on the side edges from the south corners, near the link pins
set west_replay [lindex $replay_data 0]
set east_replay [lindex $replay_data 1]
set replay_width [dbu2um [[$west_replay getMaster] getWidth]]
place_macro_at $west_replay $core_x0 $core_y0 MY
place_macro_at $east_replay [expr {$core_x1 - $replay_width}] $core_y0 R0

# Egress queues and replay control under the north edge, near the xb_ pins.
# Pairs face each other across a channel: E0 -> | <- E1 E2 -> | <- E3 C ->
set channel_width [expr {($core_width - $north_row - $replay_width - $replay_pin_room) / 2.0}]
set egress_width [dbu2um [[[lindex $egress 0] getMaster] getWidth]]
set ctrl_height [dbu2um [[$replay_ctrl getMaster] getHeight]]
set egress_y [expr {$core_y1 - $egress_height}]

set x $core_x0
place_macro_at [lindex $egress 0] $x $egress_y MY
set x [expr {$x + $egress_width + $channel_width}]
place_macro_at [lindex $egress 1] $x $egress_y R0
set x [expr {$x + $egress_width}]
place_macro_at [lindex $egress 2] $x $egress_y MY
set x [expr {$x + $egress_width + $channel_width}]
place_macro_at [lindex $egress 3] $x $egress_y R0
set x [expr {$x + $egress_width}]
place_macro_at $replay_ctrl $x [expr {$core_y1 - $ctrl_height}] MY

# Keep-outs
# Rows are cut around every macro; a partial blockage on each pin edge keeps
# room for about five hold buffers on every input.
set ::macro_halo_x 1.08
set ::macro_halo_y 0.54
foreach inst [concat $replay_data $egress $replay_ctrl] {
  reserve_hold_room $inst 5 0.5
}

# ============================================================================
# Pins
# ============================================================================

set pin_layer M5

# North edge, west to east: the low data slices above the west egress pair,
# crossbar control, clock, reset and test in the middle, the high slices
# above the east pair, then the credit report and the register bus beside
# the replay control SRAM
set north_pins [concat \
  [lrange [ports_matching xb_data] 0 127] \
  [ports_matching xb_valid] [ports_matching xb_vl] [ports_matching xb_first] [ports_matching xb_last] \
  [ports_matching rst_sync_n] [ports_matching clk] [ports_matching scan_en] [ports_matching test_mode] \
  [ports_matching scan_in] [ports_matching scan_out] \
  [lrange [ports_matching xb_data] 128 255] \
  [ports_matching cr_*] \
  [ports_matching cfg_*]]
spread_pins $north_pins north $pin_layer [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]

# South edge: link data bits in order, the low half near the west replay
# SRAM and the high half near the east one, with link control and the
# reverse channel between them
set south_pins [concat \
  [lrange [ports_matching lnk_data] 0 127] \
  [ports_matching lnk_valid] [ports_matching lnk_vl] [ports_matching lnk_first] [ports_matching lnk_last] \
  [ports_matching lnk_seq] [ports_matching lnk_crc] [ports_matching lnk_active] \
  [ports_matching rev_*] \
  [lrange [ports_matching lnk_data] 128 255]]
spread_pins $south_pins south $pin_layer [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]

check_all_pins_placed
