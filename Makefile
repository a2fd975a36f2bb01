# ==============================================================================
#  Makefile  Build of rca from RTL to layout
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

BUILD    := build/flow
RTL_LIST ?= rtl/files.f
RTL      := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null)
RESULTS  := $(BUILD)/orfs/results/asap7/rca/base
LOGS     := $(BUILD)/orfs/logs/asap7/rca/base
STAMPS   := $(BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) $(LAYOUT_TOOL) \
       DONT_USE_CELLS="$$(sed -n 's/^export DONT_USE_LIST *= *//p' flow/config.mk)"

.PHONY: all synth floorplan place check-floorplan eqcheck early route gds signoff clean FORCE
all: place

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the checksums of its inputs change, whatever their dates.
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

CONSTRAINTS := constraints/rca_func.sdc constraints/rca_shift.sdc constraints/rca_common.tcl
FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/pins.tcl flow/floorplan.tcl flow/macros.tcl \
                     flow/regions.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_SCRIPTS := flow/floorplan_def.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/export.tcl flow/timing.tcl

$(eval $(call stamp,synth,$(RTL_LIST) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,floorplan,$(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp,place,$(PLACE_SCRIPTS)))

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
synth: $(BUILD)/synth/rca.v

$(BUILD)/synth/rca.v: $(STAMPS)/synth.sum
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(RTL_LIST) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/synth/rca.v $(STAMPS)/floorplan.sum
	rm -rf $(RESULTS) $(LOGS) $(BUILD)/orfs/reports
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/rca.v $(RESULTS)/1_2_yosys.v
	cp constraints/rca_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	mkdir -p $(BUILD)/floorplan
	$(ORFS) run RUN_SCRIPT=flow/floorplan_def.tcl RUN_LOG_NAME_STEM=2_def EXPORT_DIR=$(abspath $(BUILD)/floorplan)

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
place: $(BUILD)/place/rca_placed.def

$(BUILD)/place/rca_placed.def: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	rm -rf $(BUILD)/place $(RESULTS)/3_*
	mkdir -p $(BUILD)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(ORFS) run RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=3_export EXPORT_DIR=$(abspath $(BUILD)/place)
	! grep -E "$(LAYOUT_FAIL_PATTERN)" $(LOGS)/3_export.log
	test -f $(BUILD)/place/checks.passed
	for stage in 3_3_place_gp 3_5_place_dp; do \
	    $(ORFS) run RUN_SCRIPT=flow/timing.tcl RUN_LOG_NAME_STEM=timing_$$stage TIMING_STAGE=$$stage \
	        EXPORT_DIR=$(abspath $(BUILD)/place) > /dev/null && cat $(BUILD)/place/timing_$$stage.txt || exit 1; \
	done

# ------------------------------------------------------------------------------
#  Checks of the placed design
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN = openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/rca_placed.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/rca_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_STAGE=place CHECK_DEF=$(BUILD)/place/rca_placed.def $(CHECK_FLOORPLAN)
	@echo "The next check must fail on its bad case."
	! CHECK_STAGE=floorplan CHECK_DEF=tests/cases/notch_cell/floorplan.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/place/check_bad_case.log 2>&1
	grep "FAIL: stray lies in the north-east quarter" $(BUILD)/place/check_bad_case.log

eqcheck: $(BUILD)/place/rca_placed.def
	rm -rf $(BUILD)/eqcheck
	mkdir -p $(BUILD)/eqcheck/inputs
	$(call equiv_reference,$(BUILD)/eqcheck/inputs/reference.v,$(RTL))
	cp $(BUILD)/place/rca_equiv.v $(BUILD)/eqcheck/inputs/netlist.v
	cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck/inputs/stages
	$(call equiv_job,$(BUILD)/eqcheck/job.yaml)
	cd $$(realpath $(BUILD)/eqcheck) && $(EQUIVALENCE) job.yaml

early: $(BUILD)/place/rca_placed.def
	signoff run signoff/rca.toml --early $(BUILD)/place/rca_placed.def --out build/signoff-early

# ------------------------------------------------------------------------------
#  Clock tree, routing and sign-off
# ------------------------------------------------------------------------------
$(eval $(call stamp,route,flow/sram_clocks.tcl flow/clock_tree.tcl))

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(BUILD)/place/rca_placed.def $(STAMPS)/route.sum
	$(ORFS) do-3_place do-3_place.sdc do-cts do-grt do-route

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

signoff: gds
	signoff run signoff/rca.toml

clean:
	rm -rf $(BUILD)
