# ============================================================================
# round2.tcl  SLVT sizes, and the scan outputs' long nets on M6 and M7
# ============================================================================

# Flavour swaps alone took run mend_2's base from -30.2 to -8.1 ps at
# 941.2 ps (round 1).  Two kinds of path were left short at SS: the pick's
# best_all_q registers from u_datapath.sweep_busy (-8.1 ps) and the path
# from u_link3/scan_out[3] to the port scan_out[15] (-8.0 ps).
#
# This round sizes gates up on the paths still short.  A resized cell
# changes its outline, so its nets are routed again; buffers and clones
# are left out, since their new nets get no wire in a session that reads
# the extraction (EST-0027).  Only SLVT sizes are offered: with every
# flavour, sizing on run mend_2's base chose LVT and RVT cells on the
# pick's paths (BUFx6f and OA33x2 of LVT) and took them from -8.1 to
# -22.9 ps.
#
# The scan output paths cross the die from the partitions to the west edge
# through repeaters about 110 um apart, whose wires take 27 to 52 ps each
# at SS.  The post-route stage promoted those nets to M6 and M7 in guides
# one gcell wide, where some ten of them share one gcell row, and the
# router left the longest (place13905 to place13904, 120 um) on M4.  Here
# every two-pin net of 40 um or more on a path through a partition's scan
# output that is under 20 ps of slack is promoted again, in runs seven
# gcells wide (about 4 um), whatever share of it is on M6 already.

reattach_wires $block
set promoted_here [promotion_candidates 40.0 20.0 1000 [get_pins u_link*/scan_out*] 1.01]
set_wires_aside $block
dict for {name text} $promoted_here {
  puts "$round: $name ($text) promoted"
}
set round_promoted [dict keys $promoted_here]
set round_promote_halo 3

set_dont_use [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_R}]
hold_clock_cells
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 50 \
  -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_size_down \
  -skip_buffer_removal

release_clock_cells
