# ============================================================================
# Makefile  Gyre-LTX implementation flow by level and stage
# ============================================================================

# Levels
#   link  gyre_link, the link partition (hardened, placed four times)
#   top   gyre_ltx, the top level
# Stages per level: synth floorplan gpl place, plus clean and redo-STAGE.

LEVEL_MAKE := $(MAKE) --no-print-directory -f flow/level.mk

.PHONY: help
help:
	@echo "make link-synth | link-floorplan | link-gpl | link-place"
	@echo "make top-synth  | top-floorplan  | top-gpl  | top-place"
	@echo "make link-redo-STAGE   rerun STAGE and the stages after it"
	@echo "make link-clean        remove build/gyre_link"
	@echo "make link-early        signoff run --early on the placed database"
	@echo "make link-check        floorplan and scan targets on the placed database"
	@echo "make link-image        layout picture of the placed database"
	@echo "make ci                the checks that run on every landing"

link-%:
	@$(LEVEL_MAKE) DESIGN=gyre_link $*

top-%:
	@$(LEVEL_MAKE) DESIGN=gyre_ltx $*

# ============================================================================
# Continuous integration
# ============================================================================

# The partition is placed and judged.  A top level whose flow is not set up
# yet is left out.
TOP_READY := $(wildcard flow/gyre_ltx/config.mk)
CI_CHECKS := lock,design,bench

.PHONY: ci
ci:
	signoff run signoff/gyre_link.toml --only $(CI_CHECKS)
	$(if $(TOP_READY),signoff run signoff/gyre_ltx.toml --only $(CI_CHECKS))
	@$(LEVEL_MAKE) DESIGN=gyre_link place
	@$(LEVEL_MAKE) DESIGN=gyre_link early
	@$(LEVEL_MAKE) DESIGN=gyre_link check
	$(if $(TOP_READY),@$(LEVEL_MAKE) DESIGN=gyre_ltx synth)
	$(if $(TOP_READY),@$(LEVEL_MAKE) DESIGN=gyre_ltx early EARLY_INPUT=build/gyre_ltx/synth.v)
