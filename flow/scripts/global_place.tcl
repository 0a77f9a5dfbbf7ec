# ============================================================================
# global_place.tcl  Global placement and scan stitching
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

load_database 2_floorplan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[file exists $level_dir/place.tcl]} {
  source $level_dir/place.tcl
}

global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven
global_connect

# Scan chains by location
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

report_cells gpl
report_stage_timing gpl
check_flow_rules gpl

write_stage 3_gpl.odb
