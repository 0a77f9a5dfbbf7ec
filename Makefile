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
	@echo "make model             Murphi models of the link protocol and the flowset pipeline"
	@echo "make ci                the checks that run on every landing"

link-%:
	@$(LEVEL_MAKE) DESIGN=gyre_link $*

top-%:
	@$(LEVEL_MAKE) DESIGN=gyre_ltx $*

# ============================================================================
# Protocol models (outside CI)
# ============================================================================

.PHONY: model
model:
	command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y --no-install-recommends rumur gcc; }
	$(MAKE) -C protocol model

# ============================================================================
# Continuous integration
# ============================================================================

# Sources and bench of both levels are judged, and both levels are placed on
# their floorplans and held to their constraints and floorplan targets.
.PHONY: ci
ci:
	bash scripts/ci.sh
