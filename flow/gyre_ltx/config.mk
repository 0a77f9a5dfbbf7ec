# ============================================================================
# config.mk  Flow settings of the top level gyre_ltx
# ============================================================================

# Design
RTL_TOP          = gyre_ltx
# The partition's sources and its SRAM models are read only to elaborate
# its ports. Synthesis keeps it a black box.
RTL_FILES       ?= $(sort $(wildcard rtl/top/*.sv)) \
                    $(sort $(wildcard rtl/common/*.sv)) \
                    $(sort $(wildcard rtl/link/*.sv)) \
                    models/fakeram_256x128.v \
                    models/fakeram7_256x32.v \
                    models/fakeregfile_128x64.v
RTL_INCLUDE_DIRS =
RTL_DEFINES      =
MACROS           = fakeram_256x64
BLOCKS           = gyre_link

# Constraints
SDC_FUNC         = constraints/gyre_ltx/func.sdc
SDC_SHIFT        = constraints/gyre_ltx/shift.sdc
CLOCK_PERIOD_PS  = 980.4
ECO_PERIOD_PS    = 941

# Synthesis
VT_LIST            = LVT RVT SLVT

# Floorplan
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Placement
PLACE_DENSITY = 0.60

# Scan
# The top's own four chains use scan_in[19:16] and scan_out[19:16].
SCAN_CHAINS      = 4
SCAN_IN_PORT     = scan_in
SCAN_OUT_PORT    = scan_out
SCAN_BITS        = 16 17 18 19
SCAN_ENABLE_PORT = scan_en
SCAN_EXCLUDE     = u_clocking.u_core_reset_sync.* u_clocking.u_axi_reset_sync.*
# Flops behind the axi_clk gate lead their chain, then one lockup latch
SCAN_DOMAIN_GATES = u_clocking.u_axi_clock_gate.*

# Spare cells
# Clusters of twelve spare cells (flow/scripts/spare_recipe.tcl) for
# metal-only changes, within 30 um of every logic cell of the top's own,
# at least 1% of them (about 61,500 after the post-route stage), with extra
# clusters at the allocator, the flowset pick and the register block:
# pattern and number of extra clusters in pairs.  The rows below the
# partitions (south margin 5.4 um) carry no clock, so their clusters have
# gates only.
SPARE_REACH_UM           = 30
SPARE_PITCH_UM           = 27
SPARE_CELLS_MIN          = 636
SPARE_CONTROL            = u_datapath.u_alloc.* 3 u_datapath.u_pick.* 2 u_regs.* 2
SPARE_UNCLOCKED_BELOW_UM = 5.4
SPARE_CLOCK_PORT         = clk

# The SRAM clock buffers and their repeaters go in after placement along
# the north edge, where the lattice's last row lay 27 um inside, and one of
# them came 39 um from a spare.  The lattice reaches a pitch past the core.
export SPARE_LATTICE_MARGIN_UM = 27

# Own floorplan check of the top
CHECK_SCRIPT = scripts/check_floorplan_top.tcl
