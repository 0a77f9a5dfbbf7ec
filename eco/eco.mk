# ============================================================================
# eco.mk  Timing ECO rounds, final database and views of one level
# ============================================================================

# The rounds start from the level's frozen routed database (build/DESIGN)
# and write build/DESIGN_eco.  Each round is eco/DESIGN/roundN.tcl and is
# redone, with the rounds after it, only when its inputs' content changes.

include flow/level.mk
include eco/$(DESIGN)/config.mk

ECO_BASE_DIR := $(BUILD_DIR)
ECO_DIR      := build/$(DESIGN)_eco
ECO_ROUNDS   := $(basename $(notdir $(sort $(wildcard eco/$(DESIGN)/round*.tcl))))
ECO_LAST_DIR := $(ECO_DIR)/$(lastword $(ECO_ROUNDS))

ifeq ($(ECO_ROUNDS),)
$(error no ECO round in eco/$(DESIGN))
endif

# Hardened partitions are read by the views of their own ECO
BLOCK_LEFS         := $(foreach block,$(BLOCKS),build/$(block)_eco/views/$(block).lef)
BLOCK_SLOW_LIBS    := $(foreach block,$(BLOCKS),build/$(block)_eco/views/$(block)_SS.lib)
BLOCK_TYPICAL_LIBS := $(foreach block,$(BLOCKS),build/$(block)_eco/views/$(block)_TT.lib)
BLOCK_FAST_LIBS    := $(foreach block,$(BLOCKS),build/$(block)_eco/views/$(block)_FF.lib)
BLOCK_GDS          := $(foreach block,$(BLOCKS),build/$(block)_eco/7_final.gds)

# ============================================================================
# Session settings
# ============================================================================

# Every ECO session times the second bin's constraints
ECO_ENVIRONMENT := CLOCK_PERIOD_PS=$(ECO_CLOCK_PERIOD_PS) \
                   SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT)

ECO_VARIABLES := ECO_CLOCK_PERIOD_PS ECO_SDC_FUNC ECO_SDC_SHIFT ECO_CORNERS \
                 ROUTE_END_ITERATION FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY

# ECO_SDC_SOURCED names the files that a level's ECO constraints source
ECO_INPUTS := $(SCRIPTS_DIR)/run_stage.sh $(SCRIPTS_DIR)/common.tcl \
              $(SCRIPTS_DIR)/stream_gds.sh $(SCRIPTS_DIR)/eco.tcl eco/scripts/round.sh eco/scripts/round.tcl \
              $(ECO_SDC_FUNC) $(ECO_SDC_SOURCED) $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_GDS)

export ECO_CORNERS BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_TYPICAL_LIBS BLOCK_FAST_LIBS BLOCK_GDS

# ============================================================================
# Frozen database
# ============================================================================

# An existing frozen database is taken as it is; a missing one is built
$(ECO_BASE_DIR)/7_final.odb $(ECO_BASE_DIR)/parasitics/7_final.spef:
	@$(MAKE) --no-print-directory -f flow/level.mk DESIGN=$(DESIGN) final

# ============================================================================
# Rounds
# ============================================================================

# round_rule ROUND INPUT_DIR PREVIOUS_ROUND: a round reads the database and
# extraction of the round before it, or of the frozen database.  It edits
# at the corners that ECO_ROUND_CORNERS_ROUND names, else at ECO_CORNERS.
# ECO_ROUND_MODE_ROUND = func times the round under sign-off's functional
# constraints (test controls held at 0), else under the flow's (free).
define round_rule
.PHONY: eco-$(1)
eco-$(1): $(3)
	@STAGE_SETTINGS='$$(STAGE_SETTINGS) $$(foreach variable,$$(ECO_VARIABLES) ECO_ROUND_CORNERS_$(1) ECO_ROUND_MODE_$(1),$$(variable)=$$($$(variable)))' \
	    $$(ECO_ENVIRONMENT) BUILD_DIR=$$(ECO_DIR)/$(1) ECO_INPUT_DIR=$(2) ECO_ROUND_SCRIPT=eco/$$(DESIGN)/$(1).tcl \
	    ECO_ROUND_MODE=$$(ECO_ROUND_MODE_$(1)) \
	    FLOW_CORNERS='$$(or $$(ECO_ROUND_CORNERS_$(1)),$$(ECO_CORNERS))' \
	    VIEW_CORNER=$$(firstword $$(or $$(ECO_ROUND_CORNERS_$(1)),$$(ECO_CORNERS))) \
	    $$(STAGE) $(1) $$(ECO_DIR)/$(1)/7_final.gds $$(ECO_INPUTS) eco/$$(DESIGN)/$(1).tcl \
	        $(2)/7_final.odb $(2)/parasitics/7_final.spef -- sh -c '\
	        OPENROAD_RUN="$$(OPENROAD_RUN)" eco/scripts/round.sh && $$(SCRIPTS_DIR)/stream_gds.sh'
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call round_rule,$(round),$(if $(previous),$(ECO_DIR)/$(previous),$(ECO_BASE_DIR)),$(if $(previous),eco-$(previous),$(ECO_BASE_DIR)/7_final.odb $(ECO_BASE_DIR)/parasitics/7_final.spef)))$(eval previous := $(round)))

.PHONY: eco-rounds
eco-rounds: eco-$(lastword $(ECO_ROUNDS))

# ============================================================================
# Final database and views
# ============================================================================

ECO_FINAL_FILES := 7_final.odb 7_final.def 7_final.v 7_final.gds parasitics/7_final.spef

# The last round's result is the level's ECO database
.PHONY: eco-final eco-views eco-handoff eco-clean
eco-final: eco-rounds
	@BUILD_DIR=$(ECO_DIR) $(STAGE) final $(ECO_DIR)/7_final.gds \
	    $(addprefix $(ECO_LAST_DIR)/,$(ECO_FINAL_FILES)) -- sh -c '\
	    mkdir -p $(ECO_DIR)/parasitics && \
	    for file in $(ECO_FINAL_FILES); do cp $(ECO_LAST_DIR)/$$file $(ECO_DIR)/$$file || exit 1; done'

# Each corner's view in a session of its own, as for the frozen database
eco-views: eco-final
	@$(ECO_ENVIRONMENT) BUILD_DIR=$(ECO_DIR) $(STAGE) views $(ECO_DIR)/views/$(DESIGN)_FF.lib \
	    $(SCRIPTS_DIR)/run_stage.sh $(SCRIPTS_DIR)/common.tcl $(SCRIPTS_DIR)/views.tcl \
	    $(ECO_DIR)/7_final.odb $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(ECO_SDC_SOURCED) -- sh -c '\
	    for corner in SS TT FF; do \
	        VIEW_CORNER=$$corner VIEW_SOURCE=7_final.odb $(OPENROAD_RUN) $(SCRIPTS_DIR)/views.tcl || exit 1; \
	    done'

eco-handoff: eco-views

eco-clean:
	rm -rf $(ECO_DIR)
