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
BLOCK_FAST_LIBS := $(foreach block,$(BLOCKS),build/$(block)/views/$(block)_FF.lib)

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

COMMON_INPUTS := Makefile flow/level.mk $(LEVEL_DIR)/config.mk \
                 $(SCRIPTS_DIR)/run_stage.sh $(SCRIPTS_DIR)/common.tcl

SYNTH_INPUTS := Makefile flow/level.mk $(LEVEL_DIR)/config.mk \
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
                $(SCRIPTS_DIR)/detail_place.tcl

STAGE_ORDER := synth floorplan gpl place

export DESIGN LEVEL_DIR SCRIPTS_DIR BUILD_DIR THREADS PLATFORM_DIR
export RTL_TOP RTL_FILES RTL_INCLUDE_DIRS RTL_DEFINES MACROS BLOCKS VT_LIST
export TECH_LEF SC_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LEFS MACRO_LIBS
export BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_FAST_LIBS DONT_USE_CELLS
export SDC_FUNC SDC_SHIFT CLOCK_PERIOD_PS ECO_PERIOD_PS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CORE_UTILIZATION
export CORE_WIDTH_UM CORE_HEIGHT_UM
export SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_BITS SCAN_ENABLE_PORT SCAN_EXCLUDE
export STAGE_SETTINGS := $(foreach variable,$(FLOW_VARIABLES),$(variable)=$($(variable)))

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan gpl place clean early check image run views

synth:
	@$(STAGE) synth $(BUILD_DIR)/synth.v $(SYNTH_INPUTS) -- \
	    $(YOSYS) -c $(SCRIPTS_DIR)/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/floorplan.tcl

gpl: floorplan
	@$(STAGE) gpl $(BUILD_DIR)/3_gpl.odb $(GPL_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/global_place.tcl

place: gpl
	@$(STAGE) place $(BUILD_DIR)/4_place.odb $(PLACE_INPUTS) -- \
	    $(OPENROAD_RUN) $(SCRIPTS_DIR)/detail_place.tcl

# redo-STAGE forgets STAGE and every later stage, then runs through place
redo-%:
	@case " $(STAGE_ORDER) " in *" $* "*) ;; *) echo "unknown stage $*"; exit 2;; esac; \
	from=0; for stage in $(STAGE_ORDER); do \
	    [ "$$stage" = "$*" ] && from=1; \
	    [ $$from = 1 ] && rm -f $(BUILD_DIR)/stamps/$$stage.sha256; \
	done; true
	@$(MAKE) --no-print-directory -f flow/level.mk DESIGN=$(DESIGN) place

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

# The picture is drawn off screen
image:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(SCRIPTS_DIR)/save_image.tcl

# Any OpenROAD script with this level's settings, e.g. for debugging
run:
	$(OPENROAD_RUN) $(SCRIPT)

# ============================================================================
# Block views
# ============================================================================

# Abstract LEF and Liberty at each corner, each corner in its own session.
# Views from the placed database have ideal clocks and estimated wires.
VIEW_SOURCE ?= 4_place.odb
VIEWS_INPUTS := $(COMMON_INPUTS) $(BUILD_DIR)/$(VIEW_SOURCE) $(SDC_FUNC) $(SCRIPTS_DIR)/views.tcl

.PHONY: views
views:
	@$(STAGE) views $(BUILD_DIR)/views/$(DESIGN)_FF.lib $(VIEWS_INPUTS) -- sh -c '\
	    for corner in SS TT FF; do \
	        VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD_RUN) $(SCRIPTS_DIR)/views.tcl || exit 1; \
	    done'
