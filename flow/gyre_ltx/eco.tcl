# ============================================================================
# eco.tcl  Gyre-LTX settings of the post-route repair
# ============================================================================

# The partitions' views give each input one hold value, taken at an ideal
# clock edge and without the partitions' own derates.  Flat timing read up
# to 20 ps less hold at the partitions' inputs than the top did against the
# views (top_route_3), so the repair on extracted parasitics leaves 20 ps
# more there.  Before routing the estimates read hold at these inputs far
# lower, and the same margin at the clock tree cost 11,449 hold buffers.
set_clock_uncertainty -hold 28 [get_pins u_link*/clk]
