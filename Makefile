# ============================================================================
# Makefile  Gyre-LTX implementation flow by level and stage
# ============================================================================

# Levels
#   link  gyre_link, the link partition (hardened, placed four times)
#   top   gyre_ltx, the top level
# Stages per level: synth floorplan gpl place cts grt route eco final, plus
# clean and redo-STAGE.

LEVEL_MAKE := $(MAKE) --no-print-directory -f flow/level.mk

.PHONY: help
help:
	@echo "make link-synth | link-floorplan | link-gpl | link-place"
	@echo "make top-synth  | top-floorplan  | top-gpl  | top-place"
	@echo "make link-cts          clock tree, setup and hold repair at SS and FF"
	@echo "make link-grt          global route, repair and congestion report"
	@echo "make link-route        detailed route, fill and supply connection"
	@echo "make link-eco          repair on extracted parasitics (no-op when clean)"
	@echo "make link-final        7_final.odb, final netlist and reports, 7_final.gds"
	@echo "make link-views        LEF, netlist, Liberty and SPEF per corner of the routed block"
	@echo "                       (VIEW_SOURCE=4_place.odb: quick views from the placed database)"
	@echo "make link-handoff      final database, GDS and routed views"
	@echo "make link-redo-STAGE   rerun STAGE and the stages after it"
	@echo "make link-clean        remove build/gyre_link"
	@echo "make link-early        signoff run --early on the placed database"
	@echo "make link-check        floorplan and scan targets on the placed database"
	@echo "make link-image        layout picture of the routed (else placed) database"
	@echo "make link-eco-rounds   timing ECO rounds to 941.2 ps on the frozen routed database"
	@echo "make link-eco-final    the last round's database, netlist, SPEF and GDS in build/gyre_link_eco"
	@echo "make link-eco-handoff  the ECO database, GDS and its views at 941.2 ps"
	@echo "make link-eco-roundN   rounds up to roundN only"
	@echo "make top-eco-rounds | top-eco-final | top-eco-handoff | top-eco-roundN"
	@echo "                       the same for the top, read with the partition's ECO views"
	@echo "make model             Murphi models of the link protocol and the flowset pipeline"
	@echo "make signoff           every level to GDS, sign-off, own scripts and flat timing"
	@echo "make mutant-runs       bench runs that must fail on the RTL mutants of tests/mutants/list"
	@echo "make own-checks        scan flush, four-state check and targets on the routed databases"
	@echo "                       (CHECK_SUFFIX=_eco: on the second bin's databases)"
	@echo "make flat-timing       flat timing of the block from both levels' sign-off results"
	@echo "make ci                the checks that run on every landing"

link-%:
	@$(LEVEL_MAKE) DESIGN=gyre_link $*

top-%:
	@$(LEVEL_MAKE) DESIGN=gyre_ltx $*

# Timing ECO rounds of a level, on its frozen routed database
ECO_MAKE := $(MAKE) --no-print-directory -f eco/eco.mk

link-eco-%:
	@$(ECO_MAKE) DESIGN=gyre_link eco-$*

top-eco-%:
	@$(ECO_MAKE) DESIGN=gyre_ltx eco-$*

# ============================================================================
# Protocol models (outside CI)
# ============================================================================

.PHONY: model
model:
	command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y --no-install-recommends rumur gcc; }
	$(MAKE) -C protocol model

# ============================================================================
# Own sign-off scripts
# ============================================================================

# Scan flush, four-state check after reset and the targets that signoff does
# not judge.  They read the routed databases; CHECK_STAGE names another
# database of both levels (4_place before routing), and CHECK_SUFFIX=_eco
# the second bin's (build/DESIGN_eco, build/signoff/DESIGN_eco).  A missing
# database, netlist or report fails its target.
CHECK_STAGE   ?= 7_final
CHECK_SUFFIX  ?=
CHECK_THREADS ?= 2
CHECKS_DIR    ?= build/checks$(CHECK_SUFFIX)
SCAN_DESIGNS  ?= gyre_link gyre_ltx
XSIM_NETLIST  ?= build/gyre_ltx/synth.v
OWN_CHECKS    ?= scan-sim xsim targets

CHECK_ENVIRONMENT = CHECK_SUFFIX=$(CHECK_SUFFIX) CHECKS_DIR=$(CHECKS_DIR)

.PHONY: scan-sim xsim targets own-checks mutant-runs

# Each script must also end on its passing line, so that one cut short fails.
# The top's flush reads the partition's trace, so gyre_link goes first.
scan-sim:
	@mkdir -p $(CHECKS_DIR)
	@for design in $(SCAN_DESIGNS); do \
	    $(CHECK_ENVIRONMENT) THREADS=$(CHECK_THREADS) bash scripts/scan_sim/run.sh $$design $(CHECK_STAGE) >$(CHECKS_DIR)/scan_$$design.out 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/scan_$$design.out; \
	    [ $$status -eq 0 ] && tail -1 $(CHECKS_DIR)/scan_$$design.out | grep -q "^PASS scan $$design:" || exit 1; \
	done

xsim:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENVIRONMENT) bash scripts/xsim/run.sh $(XSIM_NETLIST) >$(CHECKS_DIR)/xsim.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/xsim.out; \
	[ $$status -eq 0 ] && tail -1 $(CHECKS_DIR)/xsim.out | grep -q "^PASS xsim:"

targets:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENVIRONMENT) THREADS=$(CHECK_THREADS) bash scripts/check_targets.sh $(CHECK_STAGE) >$(CHECKS_DIR)/targets.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/targets.out; \
	[ $$status -eq 0 ] && tail -1 $(CHECKS_DIR)/targets.out | grep -q "^TARGETS PASS"

# Bench runs against the mutants of tests/mutants/list, which the sign-off
# mutants check cannot judge on the top (signoff/pending, gyre_ltx:mutants)
mutant-runs:
	@mkdir -p $(CHECKS_DIR)
	@bash scripts/mutant_runs.sh >$(CHECKS_DIR)/mutant_runs.out 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/mutant_runs.out; \
	[ $$status -eq 0 ] && tail -1 $(CHECKS_DIR)/mutant_runs.out | grep -q "^MUTANT RUNS PASS"

# Every script of OWN_CHECKS runs, and any failure fails the target
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ============================================================================
# Sign-off of every level
# ============================================================================

# Both levels from their sources to GDS, the command on each level, the own
# scripts and flat timing.  It takes hours and runs outside CI.
# make signoff RECORD=--record renews runs/signoff.csv.
RECORD ?=

.PHONY: signoff
signoff:
	bash scripts/signoff.sh $(RECORD)

.PHONY: flat-timing
flat-timing:
	bash scripts/flat_timing.sh

# ============================================================================
# Continuous integration
# ============================================================================

# Sources and bench of both levels are judged, the partition is placed and
# the top floorplanned, and both are held to their constraints and
# floorplan targets.
.PHONY: ci
ci:
	bash scripts/ci.sh
