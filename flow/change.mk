# ==============================================================================
#  change.mk  Metal-only changes on the routed release layout
# ==============================================================================

# A change is a flow variant of its own on the base's routed database, so the
# base's results stay as they are. CHANGE names it and its script.
CHANGE           ?= trial
CHANGE_SCRIPT    ?= flow/change_$(CHANGE).tcl
CHANGE_BASE      ?= $(RESULTS)
CHANGE_BASE_DEF  ?= $(FINAL)/rca_final.def
CHANGE_BASE_SPEF ?= $(BUILD)/route/rca_6_final.spef
CHANGES          := build/change

change_results = $(BUILD)/orfs/results/asap7/rca/change_$(1)
change_logs    = $(BUILD)/orfs/logs/asap7/rca/change_$(1)

.PHONY: check-wake-cause check-wake-cause-assignment change change-trial change-wake-cause handoff-wake-cause handoff-wake-cause-update change-trial-signoff check-change-guards

# ------------------------------------------------------------------------------
#  Edit, routing and final DEF
# ------------------------------------------------------------------------------
# $(1) change name, $(2) change script. The base's database and constraints
# are copied into the variant, which the later steps of the flow then take
# as their own.
define change_route
rm -rf $(call change_results,$(1)) $(call change_logs,$(1)) $(CHANGES)/$(1)
mkdir -p $(call change_results,$(1)) $(CHANGES)/$(1)
$(CHANGE_PREPARE_$(1))
cp $(CHANGE_BASE)/6_final.odb $(call change_results,$(1))/6_0_base.odb
for stage in 6_0_base 6_1_fill 6_final; do cp $(CHANGE_BASE)/6_final.sdc $(call change_results,$(1))/$$stage.sdc; done
$(ORFS) FLOW_VARIANT=change_$(1) run RUN_SCRIPT=flow/change.tcl RUN_LOG_NAME_STEM=6_0_change \
    CHANGE_SCRIPT=$(abspath $(2)) CHANGE_DIR=$(abspath $(CHANGES)/$(1)) CHANGE_BASE_SPEF=$(abspath $(CHANGE_BASE_SPEF)) \
    CHANGE_WIRING=$(abspath $(CHANGE_WIRING)) $(CHANGE_VARS_$(1)) \
    > $(CHANGES)/$(1)/change.log 2>&1 || { tail -20 $(CHANGES)/$(1)/change.log; exit 1; }
$(if $(CHANGE_HOLD_$(1)),$(call change_held,$(1)))
grep -E "FLW-09[78][0-9]" $(CHANGES)/$(1)/change.log $(CHANGES)/$(1)/held.log $(CHANGES)/$(1)/finish.log 2>/dev/null
$(ORFS) FLOW_VARIANT=change_$(1) do-6_report > $(CHANGES)/$(1)/report.log 2>&1 || { tail -20 $(CHANGES)/$(1)/report.log; exit 1; }
$(ORFS) FLOW_VARIANT=change_$(1) run RUN_SCRIPT=flow/stage_def.tcl RUN_LOG_NAME_STEM=6_final_def STAGE=6_final \
    DEF_NAME=rca_change.def EXPORT_DIR=$(abspath $(CHANGES)/$(1)) > /dev/null
endef

# A change that holds the other nets' wires is routed in a scratch session in
# which they are special, and its wires are spliced into the edited design.
# $(1) change name
define change_held
$(ORFS) FLOW_VARIANT=change_$(1) run RUN_SCRIPT=flow/change_held.tcl RUN_LOG_NAME_STEM=6_0_held \
    CHANGE_DIR=$(abspath $(CHANGES)/$(1)) CHANGE_TOP_LAYER=$(CHANGE_HOLD_$(1)) \
    > $(CHANGES)/$(1)/held.log 2>&1 || { tail -20 $(CHANGES)/$(1)/held.log; exit 1; }
python3 scripts/splice_def.py $(CHANGES)/$(1)/edited.def $(CHANGES)/$(1)/routed_touched.def \
    $(CHANGES)/$(1)/touched_nets.txt $(CHANGES)/$(1)/spliced.def
$(ORFS) FLOW_VARIANT=change_$(1) run RUN_SCRIPT=flow/change_finish.tcl RUN_LOG_NAME_STEM=6_0_finish \
    CHANGE_DIR=$(abspath $(CHANGES)/$(1)) CHANGE_WIRING=$(abspath $(CHANGE_WIRING)) \
    > $(CHANGES)/$(1)/finish.log 2>&1 || { tail -20 $(CHANGES)/$(1)/finish.log; exit 1; }
endef

# The guards compare the final DEF with the base's and stop the stage.
define change_guard
tclsh scripts/check_change.tcl $(CHANGE_BASE_DEF) $(CHANGES)/$(1)/rca_change.def $(CHANGES)/$(1)/touched_nets.txt \
    > $(CHANGES)/$(1)/guard.log 2>&1
endef

# ------------------------------------------------------------------------------
#  Timing on the extracted wires
# ------------------------------------------------------------------------------
# $(1) DEF, $(2) its parasitics, $(3) stem of the reports. Every view also
# reports the paths through the touched nets, in the base as after the change.
define change_timing
mkdir -p $(dir $(3))
pids=""; \
for view in $(ROUTED_VIEWS); do \
    $(ORFS) run $(OPEN_TIMER) NUM_CORES=1 RUN_SCRIPT=flow/change_timing.tcl RUN_LOG_NAME_STEM=timing_$(notdir $(3))_$$view \
        TIMING_MODE=$${view%_*} TIMING_CORNER=$${view#*_} TIMING_DEF=$(abspath $(1)) TIMING_SPEF=$(abspath $(2)) \
        TIMING_OUT=$(abspath $(3))_$$view TIMING_NETS=$(abspath $(CHANGES)/$(CHANGE)/touched_nets.txt) \
        > /dev/null & pids="$$pids $$!"; \
done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
cat $(foreach view,$(ROUTED_VIEWS),$(3)_$(view).txt $(3)_$(view)_nets.txt) > $(3).txt
endef

# ------------------------------------------------------------------------------
#  Change
# ------------------------------------------------------------------------------
# The variant's DEF, GDS and netlist are what its sign-off configuration reads.
change:
	$(call change_route,$(CHANGE),$(CHANGE_SCRIPT))
	$(call change_guard,$(CHANGE)) || { cat $(CHANGES)/$(CHANGE)/guard.log; exit 1; }
	cat $(CHANGES)/$(CHANGE)/guard.log
	$(ORFS) FLOW_VARIANT=change_$(CHANGE) do-gds > $(CHANGES)/$(CHANGE)/gds.log 2>&1 || { tail -20 $(CHANGES)/$(CHANGE)/gds.log; exit 1; }
	cp $(call change_results,$(CHANGE))/6_final.gds $(CHANGES)/$(CHANGE)/rca_change.gds
	cp $(call change_results,$(CHANGE))/6_final.v $(CHANGES)/$(CHANGE)/rca_change.v
	$(ORFS) run $(OPEN_TIMER) NUM_CORES=1 RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=extract_change_$(CHANGE) \
	    EXTRACT_DEF=$(abspath $(CHANGES)/$(CHANGE)/rca_change.def) EXTRACT_SPEF=$(abspath $(CHANGES)/$(CHANGE)/rca_change.spef) > /dev/null
	grep -q '^\*D_NET' $(CHANGES)/$(CHANGE)/rca_change.spef
	$(call change_timing,$(CHANGES)/$(CHANGE)/rca_change.def,$(CHANGES)/$(CHANGE)/rca_change.spef,$(CHANGES)/$(CHANGE)/timing/after)
	$(call change_timing,$(CHANGE_BASE_DEF),$(CHANGE_BASE_SPEF),$(CHANGES)/$(CHANGE)/timing/base)
	cat $(CHANGES)/$(CHANGE)/timing/base.txt $(CHANGES)/$(CHANGE)/timing/after.txt

change-wake-cause:
	@$(call eco_retired,wake_cause)
	$(MAKE) --no-print-directory change CHANGE=wake_cause

# Own checks of the change: the scan shift through every chain with the new
# lengths, which must fail with the release's lengths, the four-state reset
# check and the SLVT share on the changed netlist, and the bad case of the
# wiring below.
CHANGE_CHECKS := $(CHANGES)/wake_cause/checks

check-wake-cause: check-wake-cause-assignment
	$(MAKE) --no-print-directory scan-shift xcheck-netlist vt-share CHECK_NETLIST=$(CHANGES)/wake_cause/rca_change.v \
	    CHAIN_REPORT=$(CHANGES)/wake_cause/scan_chains.txt CHECKS=$(CHANGE_CHECKS)
	! $(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(CHANGES)/wake_cause/rca_change.v \
	    CHECKS=$(CHANGE_CHECKS)/release_lengths > $(CHANGE_CHECKS)/release_lengths.log 2>&1
	grep "^SCAN FAIL" $(CHANGE_CHECKS)/release_lengths.log

# The wiring must fail its bound once the spares over the decision unit are
# taken away.
check-wake-cause-assignment:
	mkdir -p $(CHANGES)/cases
	python3 tests/cases/spares_removed/make_case.py $(CHANGE_BASE_DEF) $(CHANGES)/cases/no_decision_spares.def \
	    --cells 3,0 4,0 5,0 6,0
	! python3 scripts/wake_cause_change.py $(CHANGES)/cases/no_decision_spares.def $(CHANGES)/cases/edits.txt \
	    $(CHANGES)/cases/no_decision_spares.rst --lib-dir $(PLATFORM_DIR)/lib/NLDM > $(CHANGES)/cases/no_decision_spares.log
	cat $(CHANGES)/cases/no_decision_spares.log
	grep -q "^WAKE CAUSE CHANGE FAIL" $(CHANGES)/cases/no_decision_spares.log

# Release 1.2.1 from a clean checkout: the release's layout, the change on
# it, the patched copy and its synthesis, the hand-off views, the own checks
# and the change's sign-off. SIGNOFF_FLAGS=--release applies the release bars.
.PHONY: wake-cause signoff-wake-cause

wake-cause: change-wake-cause
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory handoff-wake-cause
	$(MAKE) --no-print-directory check-wake-cause

signoff-wake-cause: wake-cause
	signoff run signoff/rca_wake_cause.toml $(SIGNOFF_FLAGS) --out build/signoff/rca-wake-cause 2>&1 \
	    | tee $(CHANGES)/wake_cause/signoff.log
	grep -q '^SIGNOFF PASS' $(CHANGES)/wake_cause/signoff.log

# Hand-off views of the change, by the release's rules, from the change's
# final DEF and GDS and its variant of the flow's results
CHANGE_HANDOFF := $(CHANGES)/wake_cause/handoff
CHANGE_FINAL   := $(CHANGES)/wake_cause/final

handoff-wake-cause:
	mkdir -p $(CHANGE_FINAL)
	cmp -s $(CHANGES)/wake_cause/rca_change.def $(CHANGE_FINAL)/rca_final.def || cp $(CHANGES)/wake_cause/rca_change.def $(CHANGE_FINAL)/rca_final.def
	cmp -s $(CHANGES)/wake_cause/rca_change.gds $(CHANGE_FINAL)/rca_final.gds || cp $(CHANGES)/wake_cause/rca_change.gds $(CHANGE_FINAL)/rca_final.gds
	$(MAKE) --no-print-directory handoff FINAL=$(CHANGE_FINAL) HANDOFF=$(CHANGE_HANDOFF) FLOW_VARIANT=change_wake_cause \
	    -o $(CHANGE_FINAL)/rca_final.gds -o $(CHANGE_FINAL)/rca_final.def

handoff-wake-cause-update: handoff-wake-cause
	mkdir -p handoff/wake_cause
	cp $(CHANGE_HANDOFF)/rca.lef $(foreach corner,ss tt ff,$(CHANGE_HANDOFF)/rca_$(corner).lib) handoff/wake_cause/

change-trial: $(FINAL)/rca_final.gds
	$(MAKE) --no-print-directory change CHANGE=trial

# The trial's own sign-off configuration holds its layout against the
# release's base layers, pins and outline, and times and routes it.
change-trial-signoff:
	signoff run signoff/rca_change_trial.toml --only frozen,placement,routing,slack,electrical \
	    -j 4 --out build/signoff-change-trial 2>&1 | tee build/signoff-change-trial.log

# ------------------------------------------------------------------------------
#  WAKE_CAUSE
# ------------------------------------------------------------------------------
# The field of release 1.2.1 is wired from the spares of the routed release
# layout. The spares, tapped nets and scan links are chosen on its final DEF
# and the table of them is committed. Every other net keeps its wires, and the
# nets that the change reroutes stay on M2 to M4, so M5 to M9 and their vias
# keep the release's shapes.
CHANGE_BASE_RUN ?= route_run27

define CHANGE_PREPARE_wake_cause
python3 scripts/wake_cause_change.py $(CHANGE_BASE_DEF) $(CHANGES)/wake_cause/edits.txt \
    doc/generated/wake_cause_assignment.rst --lib-dir $(PLATFORM_DIR)/lib/NLDM --top-layer 4 --run $(CHANGE_BASE_RUN) \
    > $(CHANGES)/wake_cause/assignment.log 2>&1 || { cat $(CHANGES)/wake_cause/assignment.log; exit 1; }
cat $(CHANGES)/wake_cause/assignment.log
endef
CHANGE_HOLD_wake_cause = M4
CHANGE_VARS_wake_cause = CHANGE_HOLD_WIRES=1 CHANGE_BASE_CHAINS=$(abspath $(REPORTS)/scan_chains.txt)

# ------------------------------------------------------------------------------
#  Guards on bad changes
# ------------------------------------------------------------------------------
# Each bad change is the trial with more edits, and the guards must stop
# it with their own messages.
check-change-guards: $(FINAL)/rca_final.gds
	@echo "The change stage must stop at its guards on both bad changes."
	$(call change_route,bad_cells,tests/cases/change_bad_cells/change.tcl)
	! $(call change_guard,bad_cells)
	cat $(CHANGES)/bad_cells/guard.log
	grep -E "^FAIL: cell \S+ moved from" $(CHANGES)/bad_cells/guard.log
	grep -E "^FAIL: cell \S+ resized from \S+_R to \S+_L" $(CHANGES)/bad_cells/guard.log
	grep -E "^FAIL: cell \S+ removed" $(CHANGES)/bad_cells/guard.log
	grep -E "^FAIL: new cell change_extra is not a spare" $(CHANGES)/bad_cells/guard.log
	grep -E "^FAIL: wires of net \S+ changed, which the change does not touch" $(CHANGES)/bad_cells/guard.log
	$(call change_route,bad_outline,tests/cases/change_bad_outline/change.tcl)
	! $(call change_guard,bad_outline)
	cat $(CHANGES)/bad_outline/guard.log
	grep -E "^FAIL: outline changed" $(CHANGES)/bad_outline/guard.log
	grep -E "^FAIL: pin \S+ changed" $(CHANGES)/bad_outline/guard.log
