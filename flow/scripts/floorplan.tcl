# ============================================================================
# floorplan.tcl  Netlist to floorplan with scan flops, taps and grid
# ============================================================================

source $::env(SCRIPTS_DIR)/common.tcl

read_verilog $build_dir/synth.v
link_design $::env(RTL_TOP)
read_constraints

# Buffers from synthesis are placed again by repair_design after placement
remove_buffers

# Scan flops
source $::env(SCRIPTS_DIR)/scan_swap.tcl

# Outline, macros and pins
source $level_dir/floorplan.tcl

# Taps
# The tap cell also ends every row, so each short row beside a macro has
# one at both ends.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::macro_halo_x \
  -halo_width_y $::macro_halo_y

# Power grid
source $level_dir/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
report_cells floorplan
set core [[ord::get_db_block] getCoreArea]
puts [format "core %.2f x %.2f um" [dbu2um [$core dx]] [dbu2um [$core dy]]]
report_design_area
report_stage_timing floorplan

write_stage 2_floorplan.odb
