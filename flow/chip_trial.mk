# ==============================================================================
#  chip_trial.mk  Chip-level trial of the abstract
# ==============================================================================

TRIAL        := build/chip_trial
TRIAL_INPUTS := tests/chip_trial/trial.tcl tests/chip_trial/chip_trial.v $(HANDOFF_TECH_LEF)

# $(1) run folder, $(2) abstract
define trial_run
rm -rf $(1) && mkdir -p $(1) && \
PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_TECH_LEF=$(HANDOFF_TECH_LEF) TRIAL_ABSTRACT=$(2) TRIAL_DIR=$(1) \
    TRIAL_THREADS=$(THREADS) TRIAL_WIRING=$(TRIAL_WIRING) \
    $(TRIAL_TOOL) tests/chip_trial/trial.tcl > $(1)/trial.log 2>&1
endef

TRIAL_REPORT = grep -E "^(quarter|rows|stand-in|routing|unrouted|wiring|FAIL|PASS)|ERROR"

.PHONY: chip-trial chip-trial-release-1-0

# ------------------------------------------------------------------------------
#  Trial with the built abstract
# ------------------------------------------------------------------------------
# The stand-in is placed and routed to every store pin, and the GDS merged
# from the trial and the block is checked in the quarter and along its edges.
chip-trial: $(HANDOFF)/rca.lef $(HANDOFF)/rca.gds $(TRIAL_INPUTS) tests/chip_trial/merge_drc.py
	$(call trial_run,$(TRIAL)/new,$(HANDOFF)/rca.lef) || { $(TRIAL_REPORT) $(TRIAL)/new/trial.log; exit 1; }
	$(TRIAL_REPORT) $(TRIAL)/new/trial.log
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) tests/chip_trial/merge_drc.py $(TRIAL)/new/chip_trial.def \
	    $(HANDOFF_TECH_LEF) $(HANDOFF)/rca.lef $(HANDOFF)/rca.gds $(TRIAL)/new/drc > $(TRIAL)/new/drc.log 2>&1 \
	    || { grep -v "^Warning" $(TRIAL)/new/drc.log; exit 1; }
	grep -v "^Warning" $(TRIAL)/new/drc.log

# ------------------------------------------------------------------------------
#  Trial with the abstract of release 1.0
# ------------------------------------------------------------------------------
# The same trial must fail there.
chip-trial-release-1-0: $(TRIAL_INPUTS)
	! { $(call trial_run,$(TRIAL)/release_1_0,tests/cases/abstract_release_1_0/rca.lef); }
	$(TRIAL_REPORT) $(TRIAL)/release_1_0/trial.log
	grep -E "^FAIL: (routing stopped|[0-9]+ routing violations)" $(TRIAL)/release_1_0/trial.log
