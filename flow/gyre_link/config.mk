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

# Spare cells
# Clusters of twelve spare cells (flow/scripts/spare_recipe.tcl) for
# metal-only changes, within 30 um of every logic cell, at least 1% of the
# level's cells (about 13,700 after the post-route stage), with extra
# clusters at the link state, credit and replay control: pattern and
# number of extra clusters in pairs.
SPARE_REACH_UM   = 30
SPARE_PITCH_UM   = 27
SPARE_CELLS_MIN  = 144
SPARE_CONTROL    = u_control.* 1 u_credit.* 1 u_window.* 2
SPARE_CLOCK_PORT = clk

# Clock tree
# A BUFx12 tree in the flops' Vt.  The SRAM clock pins are hung on the
# register tree after it is built.
CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
CTS_BUFFERS          = BUFx12_ASAP7_75t_L
CTS_MACRO_CLOCK_PINS = clk wclk rclk

# Leaf clusters of at most 12 sinks within 30 um, because leaves of the
# default size gave 65 ps of clock slew at TT against the limit of 60 ps
CTS_CLUSTER_SIZE     = 12
CTS_CLUSTER_DIAMETER = 30

# Timing repair, after the tree, after global route and in the ECO
# Every input's hold counts from the mean register latency with 5% derate
# each way, so hold repair buffers most inputs.  The two smaller RVT delay
# cells serve it, with a buffer budget of 40% of the instances.  HB3 and
# HB4 (up to 155 ps at SS) took setup slack on shared nets.
# The hold margin also covers the reference register of the port budgets,
# which a two-corner session picks apart from the one-corner sign-off
# (7 ps on rev_ack_seq at FF), and the drift from global to detailed route.
SETUP_MARGIN_PS     = 10
HOLD_MARGIN_PS      = 20
HOLD_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT = 40

# Global route
CLOCK_MIN_ROUTING_LAYER   = M4
GRT_LAYER_ADJUSTMENT      = 0.25
GRT_CONGESTION_ITERATIONS = 50

# Detailed route and fill
ROUTE_END_ITERATION = 64
FILL_CELLS          = $(foreach tag,L R SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Stream out
# The fakeram and fakeregfile macros have no layout in the kit, so they
# stay empty cells in the GDS.
GDS_FILES       = $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
