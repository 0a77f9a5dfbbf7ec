# ============================================================================
# level.mk  Stage targets of one level, driven from the root Makefile
# ============================================================================

ifeq ($(DESIGN),)
$(error DESIGN is not set: run make from the repository root, e.g. make link-place)
endif

LEVEL_DIR   := flow/$(DESIGN)
SCRIPTS_DIR := flow/scripts
BUILD_DIR   := build/$(DESIGN)

include $(LEVEL_DIR)/config.mk

# Own floorplan check of the level
CHECK_SCRIPT ?= scripts/check_floorplan.tcl

# Scan chains change clock domain only through a lockup latch
SCAN_DOMAIN_GATES ?=
SCAN_LOCKUP_CELL  ?= DLLx1_ASAP7_75t_R

# Back end settings that a level's config.mk does not give
CTS_ROOT_BUFFER           ?= BUFx12_ASAP7_75t_L
CTS_BUFFERS               ?= BUFx12_ASAP7_75t_L
CTS_MACRO_CLOCK_PINS      ?= clk wclk rclk
CTS_CLUSTER_SIZE          ?= 12
CTS_CLUSTER_DIAMETER      ?= 30
SETUP_MARGIN_PS           ?= 10
HOLD_MARGIN_PS            ?= 20
HOLD_CELLS                ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT       ?= 40
SPARE_REACH_UM            ?= 30
SPARE_PITCH_UM            ?= 27
SPARE_UNCLOCKED_BELOW_UM  ?=
SPARE_CLOCK_PORT          ?= clk
CLOCK_MIN_ROUTING_LAYER   ?= M4
GRT_LAYER_ADJUSTMENT      ?= 0.25
GRT_CONGESTION_ITERATIONS ?= 50
ROUTE_END_ITERATION       ?= 64
FILL_CELLS                ?= $(foreach tag,L R SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
GDS_FILES                 ?= $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY           ?= fake.*

# ============================================================================
# Tools
# ============================================================================

THREADS  ?= 4
YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
STAGE        = $(SCRIPTS_DIR)/run_stage.sh

# ============================================================================
# Kit views
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := $(patsubst %VT,%,$(VT_LIST))

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS  := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# corner_libs CORNER (SS, TT or FF): standard cell Liberty of every Vt
corner_libs = $(foreach vt,$(VT_LIST), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS    := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS    := $(call corner_libs,FF)

# SRAMs have a typical view only, used at every corner
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Hardened partitions, read by their views
BLOCK_LEFS      := $(foreach block,$(BLOCKS),build/$(block)/views/$(block).lef)
BLOCK_SLOW_LIBS := $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_SS.lib)
BLOCK_TYPICAL_LIBS := $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_TT.lib)
BLOCK_FAST_LIBS := $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_FF.lib)
BLOCK_GDS       := $(foreach block,$(BLOCKS),build/$(block)/7_final.gds)

# Kit cells the flow never uses.  Flops without a scan twin go too, because
# every flop is swapped to its SDFH twin after floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

# ============================================================================
# Stage inputs
# ============================================================================

FLOW_VARIABLES := DESIGN RTL_TOP RTL_FILES RTL_INCLUDE_DIRS RTL_DEFINES MACROS \
                  BLOCKS VT_LIST DONT_USE_CELLS \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
                  SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_BITS \
                  SCAN_ENABLE_PORT SCAN_EXCLUDE CLOCK_PERIOD_PS \
                  ECO_PERIOD_PS CORE_UTILIZATION CORE_WIDTH_UM CORE_HEIGHT_UM

COMMON_INPUTS := flow/level.mk $(LEVEL_DIR)/config.mk \
                 $(SCRIPTS_DIR)/run_stage.sh $(SCRIPTS_DIR)/common.tcl

SYNTH_INPUTS := flow/level.mk $(LEVEL_DIR)/config.mk \
                $(SCRIPTS_DIR)/run_stage.sh $(SCRIPTS_DIR)/synth.tcl \
                $(SCRIPTS_DIR)/abc_speed.script $(RTL_FILES)

FLOORPLAN_INPUTS := $(COMMON_INPUTS) $(BUILD_DIR)/synth.v $(SDC_FUNC) \
                    $(SCRIPTS_DIR)/floorplan.tcl $(SCRIPTS_DIR)/scan_swap.tcl \
                    $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/pdn.tcl \
                    $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(EXTRA_HOOK_INPUTS)

GPL_INPUTS := $(COMMON_INPUTS) $(BUILD_DIR)/2_floorplan.odb $(SDC_FUNC) \
              $(SCRIPTS_DIR)/global_place.tcl $(SCRIPTS_DIR)/scan_stitch.tcl \
              $(wildcard $(LEVEL_DIR)/place.tcl) $(EXTRA_HOOK_INPUTS)

PLACE_INPUTS := $(COMMON_INPUTS) $(BUILD_DIR)/3_gpl.odb $(SDC_FUNC) \
                $(SCRIPTS_DIR)/detail_place.tcl $(SCRIPTS_DIR)/spares.tcl \
                $(SCRIPTS_DIR)/spare_recipe.tcl

# Back end stages read both corners.  Each hashes the flow settings and its
# own, and the database before it, but not the make files, so that an edit
# elsewhere in them does not restart the flow at the clock tree.
BACK_CORNERS := SS FF

GPL_VARIABLES    := SCAN_DOMAIN_GATES SCAN_LOCKUP_CELL
PLACE_VARIABLES  := SPARE_REACH_UM SPARE_PITCH_UM SPARE_CELLS_MIN SPARE_CONTROL \
                    SPARE_UNCLOCKED_BELOW_UM SPARE_CLOCK_PORT
REPAIR_VARIABLES := SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS HOLD_BUFFER_PERCENT
CTS_VARIABLES    := CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_CLOCK_PINS CTS_CLUSTER_SIZE \
                    CTS_CLUSTER_DIAMETER $(REPAIR_VARIABLES)
GRT_VARIABLES    := CLOCK_MIN_ROUTING_LAYER GRT_LAYER_ADJUSTMENT \
                    GRT_CONGESTION_ITERATIONS $(REPAIR_VARIABLES)
ROUTE_VARIABLES  := ROUTE_END_ITERATION FILL_CELLS
ECO_VARIABLES    := $(REPAIR_VARIABLES) ROUTE_END_ITERATION FILL_CELLS
FINAL_VARIABLES  := GDS_FILES GDS_ALLOW_EMPTY

# stage_settings VARIABLES: the flow settings with a stage's own
stage_settings = STAGE_SETTINGS='$(STAGE_SETTINGS) $(foreach variable,$($(1)),$(variable)=$($(variable)))'

BACK_INPUTS := $(SCRIPTS_DIR)/run_stage.sh $(SCRIPTS_DIR)/common.tcl $(SDC_FUNC) \
               $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

CTS_INPUTS := $(BACK_INPUTS) $(BUILD_DIR)/4_place.odb $(SCRIPTS_DIR)/cts.tcl \
              $(wildcard $(LEVEL_DIR)/cts.tcl $(LEVEL_DIR)/cts_post.tcl)

GRT_INPUTS := $(BACK_INPUTS) $(BUILD_DIR)/5_cts.odb $(SCRIPTS_DIR)/global_route.tcl \
              $(wildcard $(LEVEL_DIR)/grt.tcl)

ROUTE_INPUTS := $(BACK_INPUTS) $(BUILD_DIR)/6_1_grt.odb $(SCRIPTS_DIR)/detail_route.tcl \
                $(wildcard $(LEVEL_DIR)/route.tcl)

ECO_INPUTS := $(BACK_INPUTS) $(BUILD_DIR)/6_2_route.odb $(SCRIPTS_DIR)/extract.tcl \
              $(SCRIPTS_DIR)/eco.tcl $(wildcard $(LEVEL_DIR)/eco.tcl)

FINAL_INPUTS := $(BACK_INPUTS) $(BUILD_DIR)/6_3_eco.odb $(SCRIPTS_DIR)/final.tcl \
                $(SCRIPTS_DIR)/stream_gds.sh $(BLOCK_GDS)

STAGE_ORDER := synth floorplan gpl place cts grt route eco final
BACK_STAGES := cts grt route eco final

export DESIGN LEVEL_DIR SCRIPTS_DIR BUILD_DIR THREADS PLATFORM_DIR
export RTL_TOP RTL_FILES RTL_INCLUDE_DIRS RTL_DEFINES MACROS BLOCKS VT_LIST
export TECH_LEF SC_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LEFS MACRO_LIBS
export BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_TYPICAL_LIBS BLOCK_FAST_LIBS DONT_USE_CELLS
export SDC_FUNC SDC_SHIFT CLOCK_PERIOD_PS ECO_PERIOD_PS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CORE_UTILIZATION
export CORE_WIDTH_UM CORE_HEIGHT_UM
export SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_BITS SCAN_ENABLE_PORT SCAN_EXCLUDE
export SCAN_DOMAIN_GATES SCAN_LOCKUP_CELL
export SPARE_REACH_UM SPARE_PITCH_UM SPARE_CELLS_MIN SPARE_CONTROL
export SPARE_UNCLOCKED_BELOW_UM SPARE_CLOCK_PORT
export STAGE_SETTINGS := $(foreach variable,$(FLOW_VARIABLES),$(variable)=$($(variable)))
export CLOCK_MIN_ROUTING_LAYER GRT_LAYER_ADJUSTMENT GRT_CONGESTION_ITERATIONS
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MACRO_CLOCK_PINS SETUP_MARGIN_PS HOLD_MARGIN_PS
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export HOLD_CELLS HOLD_BUFFER_PERCENT
export ROUTE_END_ITERATION FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY BLOCK_GDS PYTHON_EXE FLOW_HOME

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan gpl place cts grt route eco final clean early check image run views

synth:
	@$(STAGE) synth $(BUILD_DIR)/synth.v $(SYNTH_INPUTS) -- \
	    $(YOSYS) -c $(SCRIPTS_DIR)/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/floorplan.tcl

gpl: floorplan
	@$(call stage_settings,GPL_VARIABLES) $(STAGE) gpl $(BUILD_DIR)/3_gpl.odb $(GPL_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/global_place.tcl

place: gpl
	@$(call stage_settings,PLACE_VARIABLES) $(STAGE) place $(BUILD_DIR)/4_place.odb $(PLACE_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/detail_place.tcl

# ============================================================================
# Back end
# ============================================================================

# Clock tree, then setup and hold repair at both corners
cts: place
	@$(call stage_settings,CTS_VARIABLES) FLOW_CORNERS='$(BACK_CORNERS)' \
	    $(STAGE) cts $(BUILD_DIR)/5_cts.odb $(CTS_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/cts.tcl

# Global route with repair on its parasitics.  The router stops the stage
# on overflow.
grt: cts
	@$(call stage_settings,GRT_VARIABLES) FLOW_CORNERS='$(BACK_CORNERS)' \
	    $(STAGE) grt $(BUILD_DIR)/6_1_grt.odb $(GRT_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/global_route.tcl

route: grt
	@$(call stage_settings,ROUTE_VARIABLES) FLOW_CORNERS='$(BACK_CORNERS)' \
	    $(STAGE) route $(BUILD_DIR)/6_2_route.odb $(ROUTE_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/detail_route.tcl

# Repair of what extraction still shows; the database passes unchanged
# when nothing is violated
eco: route
	@$(call stage_settings,ECO_VARIABLES) FLOW_CORNERS='$(BACK_CORNERS)' \
	    $(STAGE) eco $(BUILD_DIR)/6_3_eco.odb $(ECO_INPUTS) -- sh -c '\
	        EXTRACT_SOURCE=6_2_route.odb EXTRACT_SPEF=$(BUILD_DIR)/parasitics/6_2_route.spef \
	            $(OPENROAD_RUN) $(SCRIPTS_DIR)/extract.tcl && \
	        ECO_SPEF=$(BUILD_DIR)/parasitics/6_2_route.spef \
	            $(OPENROAD_RUN) $(SCRIPTS_DIR)/eco.tcl'

# Final database, netlist, reports at every corner and the GDS
final: eco
	@$(call stage_settings,FINAL_VARIABLES) FLOW_CORNERS='$(BACK_CORNERS)' \
	    $(STAGE) final $(BUILD_DIR)/7_final.gds $(FINAL_INPUTS) -- sh -c '\
	        $(OPENROAD_RUN) $(SCRIPTS_DIR)/final.tcl && \
	        $(SCRIPTS_DIR)/stream_gds.sh'

# Hand-off: the routed database, its GDS and its views
.PHONY: handoff
handoff: final
	@$(MAKE) --no-print-directory -f flow/level.mk DESIGN=$(DESIGN) VIEW_SOURCE=7_final.odb views

# redo-STAGE forgets STAGE and every later stage, then runs through place,
# or through final for a back end stage
redo-%:
	@case " $(STAGE_ORDER) " in *" $* "*) ;; *) echo "unknown stage $*"; exit 2;; esac; \
	from=0; for stage in $(STAGE_ORDER); do \
	    [ "$$stage" = "$*" ] && from=1; \
	    [ $$from = 1 ] && rm -f $(BUILD_DIR)/stamps/$$stage.sha256; \
	done; true
	@$(MAKE) --no-print-directory -f flow/level.mk DESIGN=$(DESIGN) \
	    $(if $(filter $*,$(BACK_STAGES)),final,place)

clean:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Checks on the placed database
# ============================================================================

# These read what the stages left and rebuild nothing, so that a setting
# given on the command line is judged against the existing database.
EARLY_INPUT ?= $(BUILD_DIR)/4_place.odb

early:
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

check:
	$(OPENROAD_RUN) $(CHECK_SCRIPT)

# The picture is drawn off screen, of the routed database once it exists
IMAGE_SOURCE ?= $(if $(wildcard $(BUILD_DIR)/7_final.odb),7_final.odb,4_place.odb)
IMAGE_FILE   ?= $(BUILD_DIR)/reports/$(basename $(IMAGE_SOURCE)).png

image:
	IMAGE_SOURCE=$(IMAGE_SOURCE) IMAGE_FILE=$(IMAGE_FILE) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(SCRIPTS_DIR)/save_image.tcl

# Any OpenROAD script with this level's settings, e.g. for debugging
run:
	$(OPENROAD_RUN) $(SCRIPT)

# ============================================================================
# Block views
# ============================================================================

# Abstract LEF, netlist, and Liberty and SPEF at each corner, each corner
# in its own session.  The routed database is the default source.  Views
# from the placed database (VIEW_SOURCE=4_place.odb, as CI makes them) have
# ideal clocks and estimated wires.
VIEW_SOURCE ?= 7_final.odb
VIEWS_INPUTS := $(COMMON_INPUTS) $(BUILD_DIR)/$(VIEW_SOURCE) $(SDC_FUNC) $(SDC_SHIFT) \
                $(SCRIPTS_DIR)/views.tcl

ifeq ($(VIEW_SOURCE),7_final.odb)
views: final
endif

.PHONY: views
views:
	@$(STAGE) views $(BUILD_DIR)/views/$(DESIGN)_FF.lib $(VIEWS_INPUTS) -- sh -c '\
	    for corner in SS TT FF; do \
	        VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD_RUN) $(SCRIPTS_DIR)/views.tcl || exit 1; \
	    done'
