# ============================================================================
# round1.tcl  Flavour swaps on the paths that miss at 941.2 ps
# ============================================================================

# At 941.2 ps the frozen base of run mend_2 misses setup at SS by up to
# 30.2 ps, 5.52 ns in all, on the pick's registers from
# u_datapath.sweep_busy and on the partitions' scan outputs.  A swap to a
# faster flavour keeps the cell's outline and pins, so this round needs no
# router, which costs half an hour or more on the top however few nets it
# routes.  Sizing is left to the next round.

hold_clock_cells
hold_other_outlines
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -max_passes 50 \
  -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_size_down \
  -skip_buffer_removal
release_other_outlines
release_clock_cells
