# ============================================================================
# round4.tcl  Hold at the fast corner after the faster flavours and sizes
# ============================================================================

# Rounds 1 to 3 make data paths faster at every corner, so hold is judged
# again at FF alone, as sign-off times it (with both corners loaded, axi_clk
# reads hold far too pessimistic).  Hold buffers go in only where FF misses;
# a round with nothing to repair touches nothing and needs no router.  The
# margin covers only the new routes of the touched nets.  This session
# does not see setup at SS; the round's judge after it and sign-off do.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: hold WNS %.1f ps at FF before the round" $round $hold]
if {$hold < 0} {
  free_hold_cells
  repair_timing -hold -hold_margin 2 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
