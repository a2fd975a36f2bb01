# ==============================================================================
#  Makefile  Build of rca and its derivatives from RTL to layout
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow

# LEVEL names the hard macro. rca builds from rtl/ into build/flow; a
# derivative builds from its patched copy (flow/derivative.mk) into a folder
# of its own.
LEVEL ?= rca
ifeq ($(LEVEL),rca)
BUILD     := build/flow
RTL_LIST  ?= rtl/files.f
SYNTH_DIR := $(BUILD)/synth
else
BUILD     := build/$(LEVEL)
RTL_LIST  ?= build/eco/$(LEVEL)/rtl/files.f
SYNTH_DIR := build/eco/$(LEVEL)/synth
endif

# The layout depends on the thread count. rca's layout of record was made at
# 8 threads and rca6's at 4.
THREADS_rca  := 8
THREADS_rca6 := 4
THREADS      ?= $(THREADS_$(LEVEL))

include tools/tools.mk
include tools/checks.mk
include flow/handoff.mk
include tools/trial.mk
include tools/change.mk
include flow/chip_trial.mk

RTL      := $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null)
RESULTS  := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
LOGS     := $(BUILD)/orfs/logs/asap7/$(LEVEL)/base
REPORTS  := $(BUILD)/orfs/reports/asap7/$(LEVEL)/base
STAMPS   := $(BUILD)/stamps
LAYOUT_VT_LIST := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk LEVEL=$(LEVEL) \
       WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) $(LAYOUT_TOOL) \
       DONT_USE_CELLS="$$(sed -n 's/^export DONT_USE_LIST *= *//p' flow/config.mk)"

.PHONY: ci all synth floorplan place net-timing check-floorplan spare-table spare-assignment check-spares equiv early picture congestion-picture routed-picture check-flow-defects check-sram-clock-case ci-flow cts route gds power-sources power-breakdown case-power-breakdown worst-paths buffer-count case-buffer-count signoff clean FORCE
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

CONSTRAINTS := constraints/rca_func.sdc constraints/rca_shift.sdc constraints/rca_flow.sdc constraints/rca_common.tcl
FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/pins.tcl flow/floorplan.tcl flow/macros.tcl \
                     flow/regions.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_SCRIPTS := flow/stage_def.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/place_checks.tcl \
                 flow/export.tcl flow/timing.tcl flow/port_buffers.tcl flow/scan_en_tree.tcl flow/spares.tcl flow/channels_close.tcl flow/channels_open.tcl

$(eval $(call stamp,synth,$(RTL_LIST) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,floorplan,$(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp,place,$(PLACE_SCRIPTS)))

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/$(LEVEL).v

ifeq ($(LEVEL),rca)
$(BUILD)/synth/rca.v: $(STAMPS)/synth.sum
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(RTL_LIST) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log
endif

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/$(LEVEL).v $(STAMPS)/floorplan.sum
	rm -rf $(RESULTS) $(LOGS) $(BUILD)/orfs/reports
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(LEVEL).v $(RESULTS)/1_2_yosys.v
	cp constraints/rca_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	mkdir -p $(BUILD)/floorplan
	$(ORFS) run RUN_SCRIPT=flow/stage_def.tcl RUN_LOG_NAME_STEM=2_def STAGE=2_floorplan \
	    DEF_NAME=$(LEVEL)_floorplan.def EXPORT_DIR=$(abspath $(BUILD)/floorplan)

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
place: $(BUILD)/place/$(LEVEL)_placed.def

$(BUILD)/place/$(LEVEL)_placed.def: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	rm -rf $(BUILD)/place $(RESULTS)/3_*
	mkdir -p $(BUILD)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	    do-3_place do-3_place.sdc do-3_6_place_repair_timing
	$(ORFS) run RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=3_export EXPORT_DIR=$(abspath $(BUILD)/place)
	! grep -E "$(LAYOUT_FAIL_PATTERN)" $(LOGS)/3_export.log
	test -f $(BUILD)/place/checks.passed
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
	    $(ORFS) run RUN_SCRIPT=flow/timing.tcl RUN_LOG_NAME_STEM=timing_$$stage TIMING_STAGE=$$stage \
	        EXPORT_DIR=$(abspath $(BUILD)/place) > /dev/null && cat $(BUILD)/place/timing_$$stage.txt || exit 1; \
	done

# Slack of the front end's broadcast to each lane and of the store-write
# stall, on the placed design
net-timing: $(BUILD)/place/$(LEVEL)_placed.def flow/net_timing.tcl
	$(ORFS) run RUN_SCRIPT=flow/net_timing.tcl RUN_LOG_NAME_STEM=net_timing TIMING_STAGE=3_6_place_repair_timing \
	    EXPORT_DIR=$(abspath $(BUILD)/place) > $(BUILD)/place/net_timing.log 2>&1 || { tail -20 $(BUILD)/place/net_timing.log; exit 1; }
	cat $(BUILD)/place/net_timing_3_6_place_repair_timing.txt

# ------------------------------------------------------------------------------
#  Checks of the placed design
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN = CHECK_LEVEL=$(LEVEL) openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/$(LEVEL)_placed.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/$(LEVEL)_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_STAGE=place CHECK_DEF=$(BUILD)/place/$(LEVEL)_placed.def $(CHECK_FLOORPLAN)
	@echo "The next check must fail on a cell in the quarter."
	! CHECK_STAGE=floorplan CHECK_DEF=tests/cases/notch_cell/floorplan.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/place/check_bad_case.log 2>&1
	grep "FAIL: stray lies in the north-east quarter" $(BUILD)/place/check_bad_case.log
	@echo "The next check must fail on a spare in a store pin channel."
	! CHECK_STAGE=floorplan CHECK_DEF=tests/cases/spare_in_channel/floorplan.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/place/check_spare_case.log 2>&1
	grep "FAIL: spare_2_3_inv0 lies in a store pin channel" $(BUILD)/place/check_spare_case.log

# The placement checks must stop the flow on a placed design with an
# unconstrained endpoint, an SDC name that matches nothing, a macro in the
# north-east quarter and a supply pin off its net.
check-flow-defects: $(BUILD)/place/$(LEVEL)_placed.def
	$(ORFS) run RUN_SCRIPT=tests/cases/place_defects/defects.tcl RUN_LOG_NAME_STEM=3_defects \
	    > $(BUILD)/place/defects.log 2>&1 || (tail -20 $(BUILD)/place/defects.log; exit 1)
	grep -E "$(LAYOUT_FAIL_PATTERN)" $(BUILD)/place/defects.log
	grep "FAIL: .* unconstrained endpoints" $(BUILD)/place/defects.log
	grep "FAIL: .* reaches into the north-east quarter" $(BUILD)/place/defects.log
	grep "FAIL: 1 unconnected supply pins" $(BUILD)/place/defects.log

# The SRAM clock handling must stop the flow on an SRAM clock pin that shares
# its net with flops.
check-sram-clock-case: $(BUILD)/place/$(LEVEL)_placed.def
	$(ORFS) run RUN_SCRIPT=tests/cases/sram_clock_defects/defects.tcl RUN_LOG_NAME_STEM=3_sram_clock_defects \
	    > $(BUILD)/place/sram_clock_defects.log 2>&1 || (tail -20 $(BUILD)/place/sram_clock_defects.log; exit 1)
	grep "FLW-0940.* u_store.u_bank_0.u_macro: the clock net clk also reaches flops" $(BUILD)/place/sram_clock_defects.log
	grep "FAIL: FLW-0940" $(BUILD)/place/sram_clock_defects.log

equiv: $(BUILD)/place/$(LEVEL)_placed.def
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/inputs
	$(call equiv_reference,$(BUILD)/equiv/inputs/reference.v,$(RTL))
	cp $(BUILD)/place/$(LEVEL)_equiv.v $(BUILD)/equiv/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(BUILD)/equiv/inputs/stages
	$(call equiv_job,$(BUILD)/equiv/job.yaml)
	cd $$(realpath $(BUILD)/equiv) && $(EQUIVALENCE) job.yaml

early: $(BUILD)/place/$(LEVEL)_placed.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/$(LEVEL)_placed.def --out build/signoff-early

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# The table of the spares and the trial wiring of the WAKE_CAUSE field from
# them are generated from the placed design and committed with these rules.
SPARE_DEF    ?= $(BUILD)/place/$(LEVEL)_placed.def
SPARE_LIBS   := --lib-dir $(PLATFORM_DIR)/lib/NLDM
SPARE_CHECK  := $(BUILD)/checks/spares
SPARE_DOCS   := doc/generated/$(if $(filter rca,$(LEVEL)),,$(LEVEL)_)

spare-table: $(BUILD)/place/$(LEVEL)_placed.def
	python3 scripts/spare_table.py $(SPARE_DEF) $(SPARE_DOCS)spares.rst $(SPARE_LIBS)

spare-assignment: $(BUILD)/place/$(LEVEL)_placed.def
	python3 scripts/spare_assignment.py $(SPARE_DEF) $(SPARE_DOCS)spare_assignment.rst $(SPARE_LIBS)

# The trial wiring must fit the bound on the placed design, and fail it once
# the spares over the decision unit are taken away.
check-spares: $(BUILD)/place/$(LEVEL)_placed.def
	mkdir -p $(SPARE_CHECK)
	python3 scripts/spare_assignment.py $(BUILD)/place/$(LEVEL)_placed.def $(SPARE_CHECK)/spare_assignment.rst $(SPARE_LIBS)
	python3 tests/cases/spares_removed/make_case.py $(BUILD)/place/$(LEVEL)_placed.def $(SPARE_CHECK)/no_decision_spares.def \
	    --cells 3,0 4,0 5,0 6,0
	! python3 scripts/spare_assignment.py $(SPARE_CHECK)/no_decision_spares.def $(SPARE_CHECK)/no_decision_spares.rst \
	    $(SPARE_LIBS) > $(SPARE_CHECK)/no_decision_spares.log
	cat $(SPARE_CHECK)/no_decision_spares.log
	grep -q "^FAIL: cause_.* lies .* um from" $(SPARE_CHECK)/no_decision_spares.log
	grep -q "^SPARE ASSIGNMENT FAIL" $(SPARE_CHECK)/no_decision_spares.log

# ------------------------------------------------------------------------------
#  Layout picture
# ------------------------------------------------------------------------------
# The pictures are generated and committed with these rules and
# flow/picture.tcl, flow/routed_picture.tcl or flow/congestion_picture.tcl,
# and the global route's map with flow/route_congestion.mk.
picture: doc/figures/$(LEVEL)_placed.png

doc/figures/$(LEVEL)_placed.png: $(BUILD)/place/$(LEVEL)_placed.def flow/picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/place/$(LEVEL)_placed.def \
	    PICTURE_LANES=$(if $(filter rca6,$(LEVEL)),6,4) \
	    PICTURE_PNG=$@ PICTURE_WIDTH=600 timeout 300 openroad -gui -no_splash flow/picture.tcl \
	    > $(BUILD)/place/picture.log 2>&1 || (tail -20 $(BUILD)/place/picture.log; exit 1)
	test -s $@

congestion-picture: doc/figures/$(LEVEL)_congestion.png

doc/figures/$(LEVEL)_congestion.png: $(BUILD)/place/$(LEVEL)_placed.def flow/congestion_picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/place/$(LEVEL)_placed.def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=600 timeout 300 openroad -gui -no_splash flow/congestion_picture.tcl \
	    > $(BUILD)/place/congestion_picture.log 2>&1 || (tail -20 $(BUILD)/place/congestion_picture.log; exit 1)
	test -s $@

routed-picture: doc/figures/$(LEVEL)_routed.png

doc/figures/$(LEVEL)_routed.png: $(BUILD)/final/$(LEVEL)_final.gds flow/routed_picture.tcl
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/final/$(LEVEL)_final.def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=600 timeout 600 openroad -gui -no_splash flow/routed_picture.tcl \
	    > $(BUILD)/final/picture.log 2>&1 || (tail -20 $(BUILD)/final/picture.log; exit 1)
	test -s $@

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------
# Placement with its checks, the floorplan check and its bad case, the
# trial wiring from the spares and its bad case, equivalence and the early
# sign-off, stopping at the first failure.
ci:
	bash scripts/ci.sh

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-flow-defects
	$(MAKE) --no-print-directory check-sram-clock-case
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early

# ------------------------------------------------------------------------------
#  Clock tree, routing and sign-off
# ------------------------------------------------------------------------------
# Global routing must leave no more than ROUTE_OVERFLOW_LIMIT overflowing
# places and come within ROUTE_WNS_LIMIT (ps) of the period at the slow
# corner before detailed routing starts.
ROUTE_WNS_LIMIT      ?= 45
# The global routes of both blocks end with a few gcells each one track over
# the adjusted capacity, with free tracks left (rca one on M6 beside the
# west L-LTF macro, rca6 three on M4 at x = 119.7 um). Reserves of 15 to 20%
# on M2 to M7 moved such single places about the die, one to four of them,
# and none removed them, so they may stand and detailed routing must clear
# them.
ROUTE_OVERFLOW_LIMIT_rca  := 1
ROUTE_OVERFLOW_LIMIT_rca6 := 3
ROUTE_OVERFLOW_LIMIT ?= $(ROUTE_OVERFLOW_LIMIT_$(LEVEL))
ROUTE_SCRIPTS := flow/pre_clock_tree.tcl flow/scan_en_tree.tcl flow/scan_domains.tcl flow/sram_clocks.tcl flow/clock_tree.tcl flow/stage_def.tcl flow/timing.tcl \
                 flow/route_gate.tcl flow/global_route.tcl flow/post_global_route.tcl flow/route_repair.tcl flow/power_recovery.tcl \
                 flow/extract.tcl flow/routed_timing.tcl
$(eval $(call stamp,route,$(ROUTE_SCRIPTS)))

define stage_def
$(ORFS) run RUN_SCRIPT=flow/stage_def.tcl RUN_LOG_NAME_STEM=$(1)_def STAGE=$(1) DEF_NAME=$(LEVEL)_$(1).def \
    EXPORT_DIR=$(abspath $(BUILD)/route) > /dev/null
endef

define stage_views
$(call stage_def,$(1))
$(ORFS) run RUN_SCRIPT=flow/timing.tcl RUN_LOG_NAME_STEM=timing_$(1) TIMING_STAGE=$(1) \
    EXPORT_DIR=$(abspath $(BUILD)/route) > /dev/null
cat $(BUILD)/route/timing_$(1).txt
endef

# A routed stage is extracted and timed in OpenROAD, in a session for each
# mode and corner, as sign-off times it.
OPEN_TIMER    := OPENROAD_EXE=$(shell command -v openroad)
ROUTED_VIEWS  := func_SS func_FF shift_SS shift_FF

define routed_views
$(call stage_def,$(1))
$(ORFS) run $(OPEN_TIMER) NUM_CORES=1 RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=extract_$(1) \
    EXTRACT_DEF=$(abspath $(BUILD)/route/$(LEVEL)_$(1).def) EXTRACT_SPEF=$(abspath $(BUILD)/route/$(LEVEL)_$(1).spef) > /dev/null
grep -q '^\*D_NET' $(BUILD)/route/$(LEVEL)_$(1).spef
pids=""; \
for view in $(ROUTED_VIEWS); do \
    $(ORFS) run $(OPEN_TIMER) NUM_CORES=2 RUN_SCRIPT=flow/routed_timing.tcl RUN_LOG_NAME_STEM=timing_$(1)_$$view \
        TIMING_MODE=$${view%_*} TIMING_CORNER=$${view#*_} TIMING_DEF=$(abspath $(BUILD)/route/$(LEVEL)_$(1).def) \
        TIMING_SPEF=$(abspath $(BUILD)/route/$(LEVEL)_$(1).spef) TIMING_OUT=$(abspath $(BUILD)/route/timing_$(1)_$$view) \
        > /dev/null & pids="$$pids $$!"; \
done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status -eq 0
cat $(foreach view,$(ROUTED_VIEWS),$(BUILD)/route/timing_$(1)_$(view).txt) > $(BUILD)/route/timing_$(1).txt
cat $(BUILD)/route/timing_$(1).txt
endef

cts: $(BUILD)/route/$(LEVEL)_4_cts.def

$(BUILD)/route/$(LEVEL)_4_cts.def: $(BUILD)/place/$(LEVEL)_placed.def $(STAMPS)/route.sum
	rm -rf $(BUILD)/route $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	mkdir -p $(BUILD)/route
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call stage_views,4_cts)

route: $(BUILD)/route/$(LEVEL)_5_route.def

$(BUILD)/route/$(LEVEL)_5_route.def: $(BUILD)/route/$(LEVEL)_4_cts.def
	$(ORFS) do-grt
	$(call stage_views,5_1_grt)
	tclsh flow/route_gate.tcl $(LOGS)/5_1_grt.json $(REPORTS)/congestion_final.rpt $(ROUTE_WNS_LIMIT) $(ROUTE_OVERFLOW_LIMIT)
	$(ORFS) do-5_2_route
	$(call stage_def,5_2_route)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,5_route)

# The sign-off views: the final DEF, written from the database with the
# quarter's routing blockages, and the GDS merged with the kit's cells.
FINAL := $(BUILD)/final

gds: $(FINAL)/$(LEVEL)_final.gds

$(FINAL)/$(LEVEL)_final.gds: $(BUILD)/route/$(LEVEL)_5_route.def
	rm -rf $(FINAL)
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call routed_views,6_final)
	mkdir -p $(FINAL)
	cp $(BUILD)/route/$(LEVEL)_6_final.def $(FINAL)/$(LEVEL)_final.def
	cp $(RESULTS)/6_final.gds $@

# Feed points of the supply for the IR-drop check, generated from the final
# DEF and committed with scripts/power_sources.py.
power-sources: $(FINAL)/$(LEVEL)_final.gds
	python3 scripts/power_sources.py $(FINAL)/$(LEVEL)_final.def signoff/$(LEVEL).sources.toml

# Power by unit, kind of cell and clock gate, from the reports of a sign-off
# run with the power check.
POWER_RUN ?= build/so-power
POWER_CASE := build/checks/cases/truncated_power

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

# The bad input is cut from the power report of such a run, so this case
# runs after sign-off and not with the other bad inputs of make check-cases.
case-power-breakdown:
	python3 tests/cases/bad_inputs/make_bad_input.py truncated-power --out $(POWER_CASE) --run $(POWER_RUN)
	! python3 scripts/power_breakdown.py $(POWER_CASE) > $(POWER_CASE)/breakdown.log
	cat $(POWER_CASE)/breakdown.log
	grep -q "POWER BREAKDOWN FAIL" $(POWER_CASE)/breakdown.log

# ------------------------------------------------------------------------------
#  Buffers
# ------------------------------------------------------------------------------
# Top-level buffers outside the clock tree by the step that named them, and
# the hold buffers by the pin that they drive, on any routed DEF.
BUFFER_DEF  ?= $(FINAL)/$(LEVEL)_final.def
BUFFER_OUT  ?= $(BUILD)/buffers
BUFFER_CASE := $(BUFFER_OUT)/cases
BUFFER_LIBS := --lib-dir $(PLATFORM_DIR)/lib/NLDM --lef-dir $(PLATFORM_DIR)/lef

buffer-count:
	test -s $(BUFFER_DEF)
	mkdir -p $(BUFFER_OUT)
	python3 scripts/buffer_count.py $(BUFFER_DEF) $(BUFFER_LIBS) --out $(BUFFER_OUT)/buffer_count.txt

# The count must stop on a buffer that no step of the flow named and on a DEF
# without its nets.
case-buffer-count:
	mkdir -p $(BUFFER_CASE)
	python3 tests/cases/buffer_kinds/make_case.py unnamed $(BUFFER_DEF) $(BUFFER_CASE)/unnamed.def
	! python3 scripts/buffer_count.py $(BUFFER_CASE)/unnamed.def $(BUFFER_LIBS) > $(BUFFER_CASE)/unnamed.log
	cat $(BUFFER_CASE)/unnamed.log
	grep -q "^BUFFER COUNT FAIL: buffer extra[0-9]* (.*) has no kind by its name" $(BUFFER_CASE)/unnamed.log
	python3 tests/cases/buffer_kinds/make_case.py no-nets $(BUFFER_DEF) $(BUFFER_CASE)/no_nets.def
	! python3 scripts/buffer_count.py $(BUFFER_CASE)/no_nets.def $(BUFFER_LIBS) > $(BUFFER_CASE)/no_nets.log
	cat $(BUFFER_CASE)/no_nets.log
	grep -q "^BUFFER COUNT FAIL: .* no NETS section" $(BUFFER_CASE)/no_nets.log
	rm $(BUFFER_CASE)/unnamed.def $(BUFFER_CASE)/no_nets.def

# ------------------------------------------------------------------------------
#  Worst setup paths
# ------------------------------------------------------------------------------
# The worst setup paths of a routed DEF in func at SS, with their launch and
# capture clock arrivals. Without WORST_SPEF the DEF is extracted as the
# routed views extract it.
WORST_DEF   ?= $(FINAL)/$(LEVEL)_final.def
WORST_SPEF  ?=
WORST_OUT   ?= $(BUILD)/worst_paths
WORST_COUNT ?= 10
WORST_TO    ?=
WORST_RUN    = $(ORFS) run $(OPEN_TIMER) NUM_CORES=1 WORK_HOME=$(abspath $(WORST_OUT))/orfs
WORST_PARASITICS = $(or $(WORST_SPEF),$(WORST_OUT)/$(LEVEL).spef)

worst-paths:
	test -s $(WORST_DEF)
	mkdir -p $(WORST_OUT)
	$(if $(WORST_SPEF),,$(WORST_RUN) RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=extract \
	    EXTRACT_DEF=$(abspath $(WORST_DEF)) EXTRACT_SPEF=$(abspath $(WORST_OUT))/$(LEVEL).spef > $(WORST_OUT)/extract.log 2>&1 \
	    || { tail -20 $(WORST_OUT)/extract.log; exit 1; })
	grep -q '^\*D_NET' $(WORST_PARASITICS)
	sha256sum $(WORST_DEF) $(WORST_PARASITICS) > $(WORST_OUT)/inputs.sha256
	$(WORST_RUN) RUN_SCRIPT=scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths TIMING_MODE=func TIMING_CORNER=SS \
	    TIMING_DEF=$(abspath $(WORST_DEF)) TIMING_SPEF=$(abspath $(WORST_PARASITICS)) \
	    TIMING_OUT=$(abspath $(WORST_OUT))/func_SS WORST_COUNT=$(WORST_COUNT) $(if $(WORST_TO),WORST_TO=$(abspath $(WORST_TO))) \
	    > $(WORST_OUT)/func_SS.log 2>&1 \
	    || { tail -20 $(WORST_OUT)/func_SS.log; exit 1; }
	cat $(WORST_OUT)/func_SS.paths.txt

# The hand-off views, the whole sign-off, which compares the committed views
# with them, then the project's own checks on the final netlist. Every step
# runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--release
# applies the release bars.
FINAL_NETLIST := $(RESULTS)/6_final.v
SIGNOFF_FLAGS ?=

signoff: gds handoff
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k checks clock-figures CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

include flow/change.mk
include flow/change_picture.mk
include flow/route_congestion.mk
include flow/eco.mk
include flow/endpoints.mk
include flow/derivative.mk
include tests/mutants/proofs.mk
