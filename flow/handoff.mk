# ==============================================================================
#  handoff.mk  Hand-off views of the routed design
# ==============================================================================

# The include comes ahead of the Makefile's own targets, which keep the default.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The Makefile sets FINAL and RESULTS after its includes, so prerequisites that
# name them are expanded a second time.
.SECONDEXPANSION:

# Every view carries the level's name, so that a chip library can hold rca
# and its derivatives side by side.
TOP := $(LEVEL)

# rca keeps the folders of its releases, and a derivative builds under its own.
LEVEL_DIR := $(if $(filter rca,$(TOP)),build,build/$(TOP))

HANDOFF        := $(LEVEL_DIR)/handoff
HANDOFF_STORE  := $(if $(filter rca,$(TOP)),handoff,handoff/$(TOP))
HANDOFF_ROUTED := $$(FINAL)/$(TOP)_final.gds
HANDOFF_SPEF   := $(HANDOFF)/$(TOP)_max.spef
HANDOFF_LIBS   := $(foreach corner,ss tt ff,$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF)/timing/$(mode)_$(corner).txt))
HANDOFF_VIEWS  := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF)/$(TOP).v \
                  $(HANDOFF_SPEF) $(HANDOFF)/$(TOP)_min.spef $(HANDOFF)/sdc/$(TOP)_func.sdc $(HANDOFF)/sdc/$(TOP)_shift.sdc \
                  $(HANDOFF_TIMING)

# $(1) step name, $(2) script, $(3) variables of the script
define handoff_run
@mkdir -p $(HANDOFF)/logs
@start=$$(date +%s); \
$(ORFS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=handoff_$(1) HANDOFF_DIR=$(abspath $(HANDOFF)) $(3) \
    > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF)/logs/$(1).time
endef

.PHONY: handoff handoff-check handoff-case handoff-update

handoff: $(HANDOFF)/manifest.txt

# ------------------------------------------------------------------------------
#  GDS, parasitics and netlist
# ------------------------------------------------------------------------------
$(HANDOFF)/$(TOP).gds: $(HANDOFF_ROUTED)
	mkdir -p $(HANDOFF)
	cp $< $@

# The slow corner's maximum and the fast corner's minimum are one extraction,
# since the platform has one rule set. It is made in OpenROAD, as sign-off
# makes its own.
$(HANDOFF_SPEF) $(HANDOFF)/$(TOP)_min.spef &: $(HANDOFF_ROUTED) flow/extract.tcl
	$(call handoff_run,extract,flow/extract.tcl,$(OPEN_TIMER) NUM_CORES=1 \
	    EXTRACT_DEF=$(abspath $(FINAL)/$(TOP)_final.def) EXTRACT_SPEF=$(abspath $(HANDOFF_SPEF)))
	grep -q '^\*D_NET' $(HANDOFF_SPEF)
	cp $(HANDOFF_SPEF) $(HANDOFF)/$(TOP)_min.spef

$(HANDOFF)/$(TOP).v: $(HANDOFF_ROUTED) flow/handoff_netlist.tcl
	$(call handoff_run,netlist,flow/handoff_netlist.tcl,)

# ------------------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------------------
$(HANDOFF)/$(TOP).lef: $(HANDOFF_ROUTED) flow/handoff_lef.tcl
	$(call handoff_run,lef,flow/handoff_lef.tcl,)

# The kit's technology LEF leaves the OVERLAP layer commented out, so every
# reader of the abstract takes a copy with that layer defined.
HANDOFF_TECH_LEF := $(HANDOFF)/work/asap7_tech_overlap.lef

$(HANDOFF_TECH_LEF): $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(HANDOFF)/work
	sed -e 's/^#LAYER OVERLAP$$/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;$$/  TYPE OVERLAP ;/' \
	    -e 's/^#END OVERLAP$$/END OVERLAP/' $< > $@
	test $$(grep -cE '^(LAYER OVERLAP|  TYPE OVERLAP ;|END OVERLAP)$$' $@) -eq 3

# ------------------------------------------------------------------------------
#  Shapes in the quarter
# ------------------------------------------------------------------------------
# Every shape of the final GDS that reaches into the north-east quarter must
# lie under an obstruction of its layer or in a store pin's opening.
PYTHON_EXE    ?= /opt/eda/bin/python
CHECK_QUARTER  = $(PYTHON_EXE) scripts/check_quarter.py

.PHONY: handoff-quarter handoff-quarter-case

handoff-quarter: $(HANDOFF)/quarter.txt

$(HANDOFF)/quarter.txt: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef scripts/check_quarter.py
	mkdir -p $(HANDOFF)/logs
	$(CHECK_QUARTER) $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef > $(HANDOFF)/logs/quarter.log 2>&1 || { cat $(HANDOFF)/logs/quarter.log; exit 1; }
	tee $@ < $(HANDOFF)/logs/quarter.log

# The same check must fail on an abstract whose obstructions stop at the L.
handoff-quarter-case: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef
	mkdir -p $(HANDOFF)/cases
	tclsh tests/cases/handoff_clipped_l/clip_to_l.tcl $(HANDOFF)/$(TOP).lef $(HANDOFF)/cases/clipped_l.lef
	! $(CHECK_QUARTER) $(HANDOFF)/$(TOP).gds $(HANDOFF)/cases/clipped_l.lef > $(HANDOFF)/cases/clipped_l.log 2>&1
	cat $(HANDOFF)/cases/clipped_l.log
	grep -E "^FAIL: [0-9]+ shapes reach into the quarter outside" $(HANDOFF)/cases/clipped_l.log

# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
# The model describes the functional mode. write_timing_model would add the
# driving cell of the clock port to every arc, so it reads a copy of the
# constraints without set_driving_cell.
HANDOFF_MODEL_SDC := $(HANDOFF)/work/rca_func.sdc

$(HANDOFF_MODEL_SDC): constraints/rca_func.sdc constraints/rca_common.tcl
	mkdir -p $(HANDOFF)/work
	test $$(grep -c '^set_driving_cell' constraints/rca_common.tcl) -eq 1
	! grep -q set_driving_cell constraints/rca_func.sdc
	sed '/^set_driving_cell/d' constraints/rca_common.tcl > $(HANDOFF)/work/rca_common.tcl
	sed 's|^source constraints/rca_common.tcl$$|source $(HANDOFF)/work/rca_common.tcl|' constraints/rca_func.sdc > $@
	grep -q '^source $(HANDOFF)/work/rca_common.tcl$$' $@

# One session for each corner, since a session with several corners gives the
# fast view the slow delays.
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC) flow/handoff_liberty.tcl
	$(call handoff_run,liberty_$*,flow/handoff_liberty.tcl,HANDOFF_CORNER=$* \
	    HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)))

# ------------------------------------------------------------------------------
#  Timing reports and constraints
# ------------------------------------------------------------------------------
# The four sessions run side by side and share THREADS.
HANDOFF_TIMING_CORES = $(shell echo $$(( $(THREADS) / 4 > 1 ? $(THREADS) / 4 : 1 )))

$(HANDOFF_TIMING) &: $(HANDOFF_SPEF) constraints/rca_func.sdc constraints/rca_shift.sdc \
                     constraints/rca_common.tcl flow/handoff_timing.tcl
	mkdir -p $(HANDOFF)/timing $(HANDOFF)/sdc $(HANDOFF)/logs
	pids=""; \
	for view in $(patsubst $(HANDOFF)/timing/%.txt,%,$(HANDOFF_TIMING)); do \
	    $(ORFS) run $(OPEN_TIMER) NUM_CORES=$(HANDOFF_TIMING_CORES) RUN_SCRIPT=flow/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$$view \
	        HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_MODE=$${view%_*} HANDOFF_CORNER=$${view#*_} \
	        HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_DEF=$(abspath $(FINAL)/$(TOP)_final.def) \
	        > $(HANDOFF)/logs/timing_$$view.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -20 $(HANDOFF)/logs/timing_*.log; exit 1; }

# The slow session of each mode writes its constraints.
$(HANDOFF)/sdc/$(TOP)_%.sdc: $(HANDOFF)/timing/%_ss.txt
	test -s $@ && touch $@

# ------------------------------------------------------------------------------
#  Read-back check
# ------------------------------------------------------------------------------
# Netlist, LEF and Liberty are read into OpenROAD, and their pins, directions
# and bus widths must agree.
CHECK_HANDOFF = openroad -exit -no_splash scripts/check_handoff.tcl

$(HANDOFF)/check.txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_TECH_LEF) $(HANDOFF_LIBS) scripts/check_handoff.tcl
	HANDOFF_TOP=$(TOP) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_LEF=$(HANDOFF)/$(TOP).lef \
	    HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	    $(CHECK_HANDOFF) > $(HANDOFF)/logs/check.log 2>&1 || { grep -E "^FAIL|rror" $(HANDOFF)/logs/check.log; exit 1; }
	grep -E "signal pins|supply pins|^PASS" $(HANDOFF)/logs/check.log | tee $@

handoff-check: $(HANDOFF)/check.txt

# The check must reject a LEF whose fft_tdata bus is one bit short.
handoff-case: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_TECH_LEF) $(HANDOFF_LIBS)
	mkdir -p $(HANDOFF)/cases
	tclsh tests/cases/handoff_narrow_bus/narrow_bus.tcl $(HANDOFF)/$(TOP).lef $(HANDOFF)/cases/narrow_bus.lef
	! HANDOFF_TOP=$(TOP) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_LEF=$(HANDOFF)/cases/narrow_bus.lef \
	    HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	    $(CHECK_HANDOFF) > $(HANDOFF)/cases/narrow_bus.log 2>&1
	grep "FAIL: fft_tdata has 95 bits in the LEF, 96 in the netlist" $(HANDOFF)/cases/narrow_bus.log

# ------------------------------------------------------------------------------
#  Manifest
# ------------------------------------------------------------------------------
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF)/check.txt $(HANDOFF)/quarter.txt
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(filter-out $(HANDOFF_TIMING),$(HANDOFF_VIEWS))) \
	    timing/*.txt $(TOP)_*.summary check.txt quarter.txt > manifest.txt
	cat $(HANDOFF)/$(TOP)_*.summary

# The LEF and Liberty views are committed under handoff/ (a derivative's in a
# folder of its own name), and sign-off compares them with the ones just built.
handoff-update: $(HANDOFF)/manifest.txt
	mkdir -p $(HANDOFF_STORE)
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_STORE)/

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
