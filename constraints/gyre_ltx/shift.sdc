# ============================================================================
# shift.sdc  Gyre-LTX top level, scan shift mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF. Port delays are shares of
# the period of the port's clock, so they follow the period when it moves.

# ----------------------------------------------------------------------------
# Scan shift clock
# ----------------------------------------------------------------------------

set clk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# Shift mode is defined by both test controls held high.
set_case_analysis 1 [get_ports scan_en]

# Test mode forces the axi_clk gate open and selects the scan path.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# AXI4-Lite clock
# ----------------------------------------------------------------------------

set axi_gate [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" u_clocking.u_axi_clock_gate.*]
if {[llength $axi_gate] != 1} {
    error "shift.sdc: expected one ICGx1_ASAP7_75t_R in u_clocking.u_axi_clock_gate, found [llength $axi_gate]"
}

# With test_mode high the gate passes every clk pulse, so axi_clk runs at the
# shift clock's own period.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
set axi_period $clk_period

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The flowset SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partitions' views carry no slew limit on their pins
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Every port of shift mode takes the same share of the 10 ns period.
set shift_share 0.45156

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_in* clk_half_en}]
set scan_outputs [get_ports scan_out*]

set_input_delay {*}$core_clock -max [expr {$shift_share * $clk_period}] $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$shift_share * $clk_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# ----------------------------------------------------------------------------
# Ingress, link and reverse channel ports (clk)
# ----------------------------------------------------------------------------

set core_inputs [get_ports {ing*_valid ing*_data* ing*_first ing*_last ing*_hdr* rev*}]
set core_outputs [get_ports {ing*_ready lnk*}]

set_input_delay {*}$core_clock -max [expr {$shift_share * $clk_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {$shift_share * $clk_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite port (axi_clk)
# ----------------------------------------------------------------------------

set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_bready axi_ar* axi_rready}]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay {*}$axi_clock -max [expr {$shift_share * $axi_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [expr {$shift_share * $axi_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and axi_rst_n assert asynchronously and are released through a
# synchronizer of their own domain. Their assertion is bounded to one shift
# period, and the hold check is dropped because the synchronizer, not the
# arrival time, decides the release cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same for the AXI4-Lite domain's reset.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
