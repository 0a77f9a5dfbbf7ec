# ============================================================================
# round1.tcl  Setup margin on the acknowledgment window compare
# ============================================================================

# At 941.2 ps every endpoint within 40 ps of failing at SS starts at
# u_reverse_input.ack_seq[4], whose x1 flop drives 14 loads at 163 ps of
# slew, and runs through two nets of 16 and 22 loads (AO21x2, BUFx2) into
# u_window.replay_pointer and u_window.oldest.  The flop is held with the
# clock tree, so its loads are buffered and the gates on the path resized.
repair_timing -setup -setup_margin 25 -repair_tns 0 -max_passes 20 -verbose
