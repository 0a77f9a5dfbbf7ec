# ============================================================================
# round1.tcl  Setup repair of what misses 941.2 ps
# ============================================================================

# The base with spare cells meets 941.2 ps in sign-off as it stands (setup
# +20.0 ps, hold +7.3 ps).  Its worst paths are the cfg_ inputs into
# u_registers, each through up to three hold cells.  A round with 25 ps of
# setup margin resized those cells and took the paths to -10.4 ps of hold
# at FF in sign-off, which this session of both corners read as +8.4 ps,
# so the round repairs only what misses.
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20 -verbose
