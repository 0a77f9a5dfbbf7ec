# ============================================================================
# shift.sdc  Scan shift mode constraints of the link partition
# ============================================================================
#
# Times in ps, loads in fF.  Shift runs at 100 MHz with every port budget at
# 45.156% of the period.

set period 10000

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift holds the scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Ports
# ============================================================================

set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.45156 * $period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max [expr {0.45156 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
