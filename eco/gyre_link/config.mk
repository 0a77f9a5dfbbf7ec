# ============================================================================
# config.mk  ECO settings of the link partition gyre_link
# ============================================================================

# Second speed bin, 1.0625 GHz
ECO_CLOCK_PERIOD_PS = 941.2
ECO_SDC_FUNC        = constraints/gyre_link/eco_func.sdc
ECO_SDC_SHIFT       = constraints/gyre_link/eco_shift.sdc

# Corners judged each in a session of their own, and repaired together
ECO_CORNERS = SS FF

