# ==============================================================================
#  chip_trial.mk  Chip-level trial of the abstract
# ==============================================================================

TRIAL        := $(LEVEL_DIR)/chip_trial
TRIAL_INPUTS := tests/chip_trial/trial.tcl tests/chip_trial/chip_trial.v tests/chip_trial/chip_pair.v $(HANDOFF_TECH_LEF)

# $(1) run folder, $(2) block, $(3) its abstract, $(4) netlist, $(5) other
# abstracts, $(6) Liberty views of all blocks
define trial_run
rm -rf $(1) && mkdir -p $(1) && \
PLATFORM_DIR=$(PLATFORM_DIR) TRIAL_TECH_LEF=$(HANDOFF_TECH_LEF) TRIAL_TOP=$(2) TRIAL_ABSTRACT=$(3) \
    TRIAL_NETLIST=$(4) TRIAL_DESIGN=$(basename $(notdir $(4))) TRIAL_LEFS="$(5)" TRIAL_LIBS="$(6)" \
    TRIAL_DIR=$(1) TRIAL_THREADS=$(THREADS) TRIAL_WIRING=$(TRIAL_WIRING) \
    $(TRIAL_TOOL) tests/chip_trial/trial.tcl > $(1)/trial.log 2>&1
endef

TRIAL_REPORT = grep -E "^(binding|quarter|rows|stand-in|routing|unrouted|wiring|FAIL|PASS)|ERROR"

# rca is tried alone. A derivative is tried beside rca, whose committed
# abstract and Liberty views are read with its own, so that both names are
# bound in one library, and whose GDS joins the merge.
ifeq ($(TOP),rca)
TRIAL_NETLIST   := tests/chip_trial/chip_trial.v
TRIAL_LEFS      :=
TRIAL_LIBS      :=
TRIAL_NEIGHBOUR :=
else
TRIAL_NETLIST   := tests/chip_trial/chip_pair.v
TRIAL_LEFS      := handoff/rca.lef
TRIAL_LIBS      := $(HANDOFF_LIBS) $(foreach corner,ss tt ff,handoff/rca_$(corner).lib)
TRIAL_NEIGHBOUR := handoff/rca.lef build/handoff/rca.gds

build/handoff/rca.gds:
	@echo "FAIL: $@ is missing, and make handoff writes it from rca's layout"
	@exit 1
endif

.PHONY: chip-trial chip-trial-release-1-0 chip-trial-same-name

# ------------------------------------------------------------------------------
#  Trial with the built abstract
# ------------------------------------------------------------------------------
# The stand-in is placed and routed to every store pin, and the GDS merged
# from the trial and the blocks is checked in the quarter and along its edges.
chip-trial: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds $(TRIAL_LIBS) $(TRIAL_NEIGHBOUR) $(TRIAL_INPUTS) \
            tests/chip_trial/merge_drc.py
	$(call trial_run,$(TRIAL)/new,$(TOP),$(HANDOFF)/$(TOP).lef,$(TRIAL_NETLIST),$(TRIAL_LEFS),$(TRIAL_LIBS)) \
	    || { $(TRIAL_REPORT) $(TRIAL)/new/trial.log; exit 1; }
	$(TRIAL_REPORT) $(TRIAL)/new/trial.log
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) tests/chip_trial/merge_drc.py $(TRIAL)/new/chip_trial.def \
	    $(HANDOFF_TECH_LEF) $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds $(TRIAL)/new/drc $(TRIAL_NEIGHBOUR) \
	    > $(TRIAL)/new/drc.log 2>&1 || { grep -v "^Warning" $(TRIAL)/new/drc.log; exit 1; }
	grep -v "^Warning" $(TRIAL)/new/drc.log

# ------------------------------------------------------------------------------
#  Trial with the abstract of release 1.0
# ------------------------------------------------------------------------------
# The same trial must fail on rca's abstract of release 1.0, whatever the level.
chip-trial-release-1-0: $(TRIAL_INPUTS)
	! { $(call trial_run,build/chip_trial/release_1_0,rca,tests/cases/abstract_release_1_0/rca.lef,tests/chip_trial/chip_trial.v,,); }
	$(TRIAL_REPORT) build/chip_trial/release_1_0/trial.log
	grep -E "^FAIL: (routing stopped|[0-9]+ routing violations)" build/chip_trial/release_1_0/trial.log

# ------------------------------------------------------------------------------
#  Trial with two blocks of one name
# ------------------------------------------------------------------------------
# A derivative's abstract with its macro named rca, as a library of both
# blocks would hold it had the derivative kept rca's name, must stop the trial,
# and so must rca's timing model under the derivative's name.
chip-trial-same-name: $(HANDOFF)/$(TOP).lef $(TRIAL_LIBS) $(TRIAL_INPUTS)
	test "$(TOP)" != rca
	mkdir -p $(TRIAL)/cases
	sed -e 's/^MACRO $(TOP)$$/MACRO rca/' -e 's/^  FOREIGN $(TOP) /  FOREIGN rca /' -e 's/^END $(TOP)$$/END rca/' \
	    $(HANDOFF)/$(TOP).lef > $(TRIAL)/cases/$(TOP)_named_rca.lef
	test $$(grep -cE '^(MACRO rca|  FOREIGN rca 0 0 ;|END rca)$$' $(TRIAL)/cases/$(TOP)_named_rca.lef) -eq 3
	! { $(call trial_run,$(TRIAL)/same_name,rca,$(TRIAL)/cases/$(TOP)_named_rca.lef,$(TRIAL_NETLIST),$(TRIAL_LEFS),$(TRIAL_LIBS)); }
	$(TRIAL_REPORT) $(TRIAL)/same_name/trial.log
	grep -E "^FAIL: rca is a macro of 2 abstracts" $(TRIAL)/same_name/trial.log
	sed -e 's/^library (rca_ss) {$$/library (rca_named_$(TOP)) {/' -e 's/^  cell ("rca") {$$/  cell ("$(TOP)") {/' \
	    handoff/rca_ss.lib > $(TRIAL)/cases/rca_named_$(TOP).lib
	test $$(grep -cE '^(library \(rca_named_$(TOP)\)|  cell \("$(TOP)"\)) \{$$' $(TRIAL)/cases/rca_named_$(TOP).lib) -eq 2
	! { $(call trial_run,$(TRIAL)/same_name_liberty,$(TOP),$(HANDOFF)/$(TOP).lef,$(TRIAL_NETLIST),$(TRIAL_LEFS),$(TRIAL)/cases/rca_named_$(TOP).lib $(TRIAL_LIBS)); }
	$(TRIAL_REPORT) $(TRIAL)/same_name_liberty/trial.log
	grep -E "^FAIL: u_$(TOP) binds rca_named_$(TOP), whose area [0-9.]+ um2 is not the L of $(TOP)" $(TRIAL)/same_name_liberty/trial.log
