# ============================================================================
# grt.tcl  Gyre-LTX settings of the global route stage
# ============================================================================

# The post-route repair of top_route_3 rerouted its nets longer than the
# global router had them, and left 55 pins up to 370 ps against the 320 ps
# slew limit at SS.  Electrical repair here leaves 20% of each limit, so
# that little is left for the post-route stage.
set ::repair_design_margin 20
