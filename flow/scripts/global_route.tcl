# ============================================================================
# global_route.tcl  Global route, repair and antenna check
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

set ::clock_tree_built 1
load_database 5_cts.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

# Level hook, e.g. routing blockages
if {[file exists $level_dir/grt.tcl]} {
  source $level_dir/grt.tcl
}

# Route
# The router stops the stage when overflow remains after its iterations.
pin_access
global_route \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_corner_timing grt_routed

# Electrical repair on the routed parasitics, with the margin that a level
# hook may set in percent of each limit
set margin [expr {[info exists ::repair_design_margin] ? $::repair_design_margin : 0}]
repair_design -slew_margin $margin -cap_margin $margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# Setup, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
free_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check runs and repair is left out when no diode exists.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes]} {
  repair_antennas [lindex $diodes 0] -iterations 5
  check_placement -verbose
} else {
  puts "grt: no antenna diode cell in the libraries, repair left out"
}
check_antennas -report_file $build_dir/reports/grt_antennas.txt

# Reports
global_connect
estimate_parasitics -global_routing
report_cells grt
report_design_area
report_corner_timing grt
check_flow_rules grt

write_stage 6_1_grt.odb
