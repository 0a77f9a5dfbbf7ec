# ============================================================================
# eco_func.sdc  Link partition, functional mode, second speed bin
# ============================================================================
#
# Times in ps, loads in fF.  The ECO rounds and their sign-off read this copy
# at 941.2 ps.  Each port budget is the same share of the period as in the
# first bin.

if {![info exists clock_period_ps]} {
  set clock_period_ps 941.2
}
set period $clock_period_ps

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

if {[info exists flow_test_pins_free] && $flow_test_pins_free} {
  # The flow leaves scan_en and test_mode free, so that hold repair also
  # covers the shift paths.  They change only around shift, at 10 ns, so
  # their own paths get ten cycles there.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -end -from [get_ports {scan_en test_mode}]
} else {
  # Scan shift and test mode are off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% each way
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# The block's timing views are written without the input drivers, which
# write_timing_model would count into every arc of the view
if {![info exists flow_block_views] || !$flow_block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Crossbar input (xb_)
# ============================================================================

# Half of the cycle for the top's crossbar output register across the channel
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports xb_*]
set_input_delay {*}$outside -min 0 [get_ports xb_*]

# ============================================================================
# Credit and queue report (cr_)
# ============================================================================

# Added by the top's credit counters in the allocator loop, so most of the
# cycle is left to the top
set_output_delay {*}$outside -max [expr {0.65 * $period}] [get_ports cr_*]
set_output_delay {*}$outside -min 0 [get_ports cr_*]

# ============================================================================
# Register bus (cfg_) and reset
# ============================================================================

# Both come from the west end of the top strip
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* rst_sync_n}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# ============================================================================
# Link output (lnk_)
# ============================================================================

# 375 ps of 941.2 ps outside the block, plus 39 ps for the top's pin buffer
# and wire
set_output_delay {*}$outside -max [expr {0.44 * $period}] [get_ports lnk_*]
set_output_delay {*}$outside -min 0 [get_ports lnk_*]

# ============================================================================
# Reverse channel (rev_)
# ============================================================================

# 330 ps of 941.2 ps outside the block, plus 42 ps for the top's pin buffer
# and wire
set_input_delay {*}$outside -max [expr {0.395 * $period}] [get_ports rev_*]
set_input_delay {*}$outside -min 0 [get_ports rev_*]

# ============================================================================
# Test and scan
# ============================================================================

set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
