# ============================================================================
# round3.tcl  Flavour swaps, with a margin, on the paths that sizing left
# ============================================================================

# Sizing in round 2 moves gates on the worst paths to new wires, and the
# pick's paths from u_datapath.sweep_busy still end within a few ps of the
# period.  A swap keeps the cell's outline and wires, so the round's
# estimate is what the extraction gives.  The margin of 10 ps covers the
# partitions' paths, which flat timing reads a few ps worse than the top
# alone, and the endpoints close behind the worst.

hold_clock_cells
hold_other_outlines
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -max_passes 50 \
  -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_size_down \
  -skip_buffer_removal
release_other_outlines
release_clock_cells
