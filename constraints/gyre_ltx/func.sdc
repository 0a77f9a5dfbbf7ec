# ============================================================================
# func.sdc  Gyre-LTX top level, functional mode
# ============================================================================

# Units are those of the ASAP7 Liberty: ps and fF. Port delays are shares of
# the period of the port's clock, so they follow the period when it moves.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The flow passes the period of the current target, 980.4 ps by default.
if {[info exists clock_period_ps]} {
    set clk_period $clock_period_ps
} else {
    set clk_period 980.4
}
create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# AXI4-Lite clock
# ----------------------------------------------------------------------------

# The axi_clk gate is the one integrated clock gate of the clocking unit.
set axi_gate [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" u_clocking.u_axi_clock_gate.*]
if {[llength $axi_gate] != 1} {
    error "func.sdc: expected one ICGx1_ASAP7_75t_R in u_clocking.u_axi_clock_gate, found [llength $axi_gate]"
}

# The gate passes every second clk pulse, so axi_clk is a synchronous clock
# of twice the period, declared on the gate's output.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
set axi_period [expr {2 * $clk_period}]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

if {[info exists flow_test_pins_free] && $flow_test_pins_free} {
    # The flow leaves scan_en and test_mode free, so that hold repair also
    # covers the shift paths. They change only around shift, at 10 ns, so
    # their own paths get ten cycles. Hold counts in cycles of the capturing
    # clock, as setup does, or axi_clk captures would be held nine core
    # cycles too early.
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -end -from [get_ports {scan_en test_mode}]
} else {
    # Functional mode runs with scan shift off.
    set_case_analysis 0 [get_ports scan_en]

    # Functional mode runs with the axi_clk gate and scan muxes in mission use.
    set_case_analysis 0 [get_ports test_mode]

    # With scan_en at 0 every scan flop takes D, so what the partitions'
    # scan inputs carry is captured nowhere in this mode.  Their views
    # still give those pins the scan flops' SI checks, which only the shift
    # mode's constraints time.  The flat timing script proves the exception
    # on the routed netlists: each of these pins reaches, through buffers
    # and hold cells only, the SI pins of scan flops whose SE the timer
    # reads at 0 in this mode.
    set_false_path -to [get_pins u_link*/scan_in*]
}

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

# The partitions' views carry no slew limit on their pins, and a 411 ps
# edge at a scan input of u_link3 cost 98 ps inside the partition
# (top_route_3, flat timing).  The cells' own limit applies to every net.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Ingress ports (clk)
# ----------------------------------------------------------------------------

set ingress_share 0.45156
set ingress_inputs [get_ports {ing*_valid ing*_data* ing*_first ing*_last ing*_hdr*}]
set ingress_outputs [get_ports ing*_ready]

set_input_delay {*}$core_clock -max [expr {$ingress_share * $clk_period}] $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max [expr {$ingress_share * $clk_period}] $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# ----------------------------------------------------------------------------
# Link ports and reverse channels (clk)
# ----------------------------------------------------------------------------

set link_share 0.39844
set link_outputs [get_ports lnk*]

set_output_delay {*}$core_clock -max [expr {$link_share * $clk_period}] $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

set reverse_share 0.35063
set reverse_inputs [get_ports rev*]

set_input_delay {*}$core_clock -max [expr {$reverse_share * $clk_period}] $reverse_inputs
set_input_delay {*}$core_clock -min 0 $reverse_inputs

# ----------------------------------------------------------------------------
# AXI4-Lite port (axi_clk)
# ----------------------------------------------------------------------------

set axi_share 0.49938
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_bready axi_ar* axi_rready}]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay {*}$axi_clock -max [expr {$axi_share * $axi_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [expr {$axi_share * $axi_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# Clock phase, test control and scan ports (clk)
# ----------------------------------------------------------------------------

set control_share 0.45156
set control_inputs [get_ports {clk_half_en scan_en test_mode scan_in*}]
set control_outputs [get_ports scan_out*]

set_input_delay {*}$core_clock -max [expr {$control_share * $clk_period}] $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max [expr {$control_share * $clk_period}] $control_outputs
set_output_delay {*}$core_clock -min 0 $control_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and axi_rst_n assert asynchronously and are released through a
# synchronizer of their own domain. Their assertion is bounded to one period
# of that domain, and the hold check is dropped because the synchronizer, not
# the arrival time, decides the release cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same for the AXI4-Lite domain's reset, bounded to one axi_clk period.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
