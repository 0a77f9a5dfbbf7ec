# ============================================================================
# Makefile  Murphi protocol model checks
# ============================================================================

BUILD   ?= $(abspath ../build/protocol)
THREADS ?= 2
TIMEOUT ?= 300
RUN     := BUILD=$(BUILD) THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) sh run_model.sh
RUN_ONE := BUILD=$(BUILD) THREADS=1 TIMEOUT=$(TIMEOUT) sh run_model.sh

.PHONY: model check counterexamples link flowset clean

# Runs one at a time, so no more than THREADS threads are busy
.NOTPARALLEL:

model:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/results.txt
	@$(MAKE) --no-print-directory check counterexamples

check: link flowset

# ----------------------------------------------------------------------------
# Link protocol, one configuration for each group of events
# ----------------------------------------------------------------------------

link:
	@mkdir -p $(BUILD)
	$(RUN) link link_errors pass STOP_LIMIT=0 CORRUPT_LIMIT=2 EARLY_TIMEOUTS=1 PAUSE_LIMIT=1 WIRE_DEPTH=3
	$(RUN) link link_restarts pass
	$(RUN) link link_restart_timeout pass STOP_LIMIT=1 CORRUPT_LIMIT=0 EARLY_TIMEOUTS=1
	$(RUN) link link_restart_pause pass STOP_LIMIT=1 CORRUPT_LIMIT=0 PAUSE_LIMIT=1

# ----------------------------------------------------------------------------
# Flowset pipeline at idle gaps 0 and 4
# ----------------------------------------------------------------------------

flowset:
	@mkdir -p $(BUILD)
	$(RUN) flowset flowset_gap0 pass IDLE_GAP=0
	$(RUN) flowset flowset_gap4 pass IDLE_GAP=4
	$(RUN) flowset flowset_repick pass IDLE_GAP=4 REPICK_ORDERED=2
	$(RUN) flowset flowset_repick_gap0 pass IDLE_GAP=0 REPICK_ORDERED=2

# ----------------------------------------------------------------------------
# Rules taken out one at a time, each must give its counterexample
# ----------------------------------------------------------------------------

# One thread gives a breadth-first search, so each trace is a shortest one
# and the same in every run.

LINK_SMALL := STOP_LIMIT=1 CORRUPT_LIMIT=0

counterexamples:
	@mkdir -p $(BUILD)
	$(RUN_ONE) link cex_no_discard_hold "credit lost" $(LINK_SMALL) DISCARD_HOLD=0
	$(RUN_ONE) link cex_no_cut_fall "credit lost" $(LINK_SMALL) DISCARD_FALL=0
	$(RUN_ONE) link cex_short_stop "from an earlier run" $(LINK_SMALL) DOWN_GUARD=0
	$(RUN_ONE) link cex_partner_whole_buffer "credit beyond the partner buffer" $(LINK_SMALL) PARTNER_FREE=0
	$(RUN_ONE) link cex_free_after_up "credit lost" $(LINK_SMALL) FREE_WITH_UP=0
	$(RUN_ONE) link cex_no_timeout "liveness property" STOP_LIMIT=0 CORRUPT_LIMIT=2 ACK_TIMEOUT_ON=0
	$(RUN_ONE) link cex_no_tail_discard "packet starts without its first flit" $(LINK_SMALL) DISCARD_TAIL=0
	$(RUN_ONE) flowset cex_guard_at_grant "unacknowledged on another link" IDLE_GAP=4 FLOWS=1 GUARD_AT_GRANT=1
	$(RUN_ONE) flowset cex_busy_two_late "unacknowledged on another link" IDLE_GAP=4 FLOWS=1 BUSY_LAG=2
	$(RUN_ONE) flowset cex_ordered_repick "unacknowledged on another link" IDLE_GAP=4 FLOWS=1 REPICK_ORDERED=1

clean:
	rm -rf $(BUILD)
