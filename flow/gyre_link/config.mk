# ============================================================================
# config.mk  Flow settings of the link partition gyre_link
# ============================================================================

# Design
RTL_TOP          = gyre_link
RTL_FILES       ?= $(sort $(wildcard rtl/link/*.sv)) \
                    $(wildcard rtl/common/clock_gate.sv) \
                    rtl/common/ram_egress.sv \
                    rtl/common/ram_replay_data.sv \
                    rtl/common/ram_replay_ctrl.sv
RTL_INCLUDE_DIRS =
RTL_DEFINES      =
MACROS           = fakeram_256x128 fakeregfile_128x64 fakeram7_256x32
BLOCKS           =

# Constraints
SDC_FUNC         = constraints/gyre_link/func.sdc
SDC_SHIFT        = constraints/gyre_link/shift.sdc
CLOCK_PERIOD_PS  = 980
ECO_PERIOD_PS    = 941

# Synthesis
VT_LIST = LVT RVT SLVT

# Floorplan
# The core follows from the utilization until the outline is frozen, then
# CORE_WIDTH_UM and CORE_HEIGHT_UM hold it.
CORE_UTILIZATION  = 54
CORE_WIDTH_UM     =
CORE_HEIGHT_UM    =
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# Placement
PLACE_DENSITY = 0.62

# Scan
SCAN_CHAINS      = 4
SCAN_IN_PORT     = scan_in
SCAN_OUT_PORT    = scan_out
SCAN_BITS        = 0 1 2 3
SCAN_ENABLE_PORT = scan_en
SCAN_EXCLUDE     =
