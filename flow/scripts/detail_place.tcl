# ============================================================================
# detail_place.tcl  Electrical repair and detailed placement
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

load_database 3_gpl.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Spare clusters, legalized below with every other cell
source $::env(SCRIPTS_DIR)/spares.tcl
global_connect
spare_hold

# Legal placement
# The partial blockages beside the SRAM pins only steer global placement.
# They are removed here, so that hold buffers can later use that room.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
spare_report

report_cells place
report_design_area
report_stage_timing place 1
check_flow_rules place

write_stage 4_place.odb
