# ============================================================================
# config.mk  ECO settings of the top level gyre_ltx
# ============================================================================

# Second speed bin, 1.0625 GHz
ECO_CLOCK_PERIOD_PS = 941.2
ECO_SDC_FUNC        = constraints/gyre_ltx/eco_func.sdc
ECO_SDC_SOURCED     = constraints/gyre_ltx/func.sdc

# Shift runs at 10 ns in both bins, so the first bin's constraints serve
ECO_SDC_SHIFT       = constraints/gyre_ltx/shift.sdc

# Corners judged each in a session of their own, and repaired together
ECO_CORNERS = SS FF

# Flavour swaps for setup are chosen at the slow corner alone, and the
# fast corner is judged after them
ECO_ROUND_CORNERS_round1 = SS

# Critical loads of long nets apart from the others, at the slow corner
ECO_ROUND_CORNERS_round1b = SS

# Sizes at the slow corner, flavour swaps with a margin there, then hold
# at the fast corner alone
ECO_ROUND_CORNERS_round2 = SS
ECO_ROUND_CORNERS_round3 = SS
ECO_ROUND_CORNERS_round4 = FF

# SLVT on the top's part of the partitions' scan outputs, at the slow corner
ECO_ROUND_CORNERS_round5 = SS

# The setup rounds time sign-off's functional constraints, with the test
# controls held at 0; the hold round times the flow's, with them free, so
# that shift paths get hold too
ECO_ROUND_MODE_round1 = func
ECO_ROUND_MODE_round1b = func
ECO_ROUND_MODE_round2 = func
ECO_ROUND_MODE_round3 = func
ECO_ROUND_MODE_round5 = func
