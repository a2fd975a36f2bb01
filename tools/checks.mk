# ==============================================================================
#  checks.mk  Simulations and scripts of the project's own checks
# ==============================================================================

# The include comes ahead of the Makefile's own targets, which keep the default.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CHECK_THREADS  ?= 4
CHECK_SEED     ?= 1
CHECK_TIMEOUT  ?= 900
SIM_CHECK      := python3 scripts/sim_check.py
BAD_INPUT      := python3 tests/cases/bad_inputs/make_bad_input.py
CLOCK_EDGES    := python3 scripts/clock_edges.py

# ------------------------------------------------------------------------------
#  Level
# ------------------------------------------------------------------------------
# rca keeps the placed netlist and the folder of its first checks. A
# derivative is checked at closure, on its final netlist and its patched copy,
# which the copy's rule brings up to date first.
LEVEL ?= rca

ifeq ($(LEVEL),rca)
CHECKS         := build/checks
CHECK_NETLIST  ?= build/flow/place/rca_placed.v
CHAIN_REPORT   ?= build/flow/orfs/reports/asap7/rca/base/scan_chains.txt
CHECK_COPY     :=
CHECK_RTL_DIR  := rtl
CHECK_BENCH    := tb/files.f
else
CHECKS         := build/$(LEVEL)/checks
CHECK_NETLIST  ?= build/$(LEVEL)/orfs/results/asap7/$(LEVEL)/base/6_final.v
CHAIN_REPORT   ?= build/$(LEVEL)/orfs/reports/asap7/$(LEVEL)/base/scan_chains.txt
CHECK_COPY     := build/eco/$(LEVEL)/design.json
CHECK_RTL_DIR  := build/eco/$(LEVEL)/rtl
CHECK_BENCH    := build/eco/$(LEVEL)/tb/files.f
endif
CHECK_RTL      := $(CHECK_RTL_DIR)/files.f

# Four-state runs of the simulator. Netlists run without specify blocks, so
# the cells have no delay. The benches of tests/ instantiate the level's top
# by the macro RCA_TOP.
SIMULATE      = timeout $(CHECK_TIMEOUT) poppy sim --seed $(CHECK_SEED) --threads $(CHECK_THREADS)
GATE_OPTIONS  = -nospecify
TOP_OPTION    = +define+RCA_TOP=$(LEVEL)

# $(1) folder with files.f, $(2) bench top, $(3) options
define simulate
$(SIMULATE) -f $(1)/files.f --top $(2) $(3) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.rc
endef

.PHONY: checks xcheck-rtl xcheck-netlist scan-shift vt-share clock-figures case-clock-figures clock-edges check-cases \
        case-xcheck-rtl case-xcheck-netlist case-scan-shift case-vt-share case-clock-edges

checks: xcheck-rtl xcheck-netlist scan-shift vt-share clock-edges

# ------------------------------------------------------------------------------
#  Four-state reset check
# ------------------------------------------------------------------------------
xcheck-rtl: $(CHECK_COPY)
	$(SIM_CHECK) prepare xcheck-rtl --out $(CHECKS)/xcheck_rtl --rtl-list $(CHECK_RTL)
	$(call simulate,$(CHECKS)/xcheck_rtl,rca_xcheck_tb,$(TOP_OPTION))
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/xcheck_rtl/sim.log --rc $(CHECKS)/xcheck_rtl/sim.rc

xcheck-netlist:
	$(SIM_CHECK) prepare xcheck-netlist --out $(CHECKS)/xcheck_netlist --netlist $(CHECK_NETLIST)
	$(call simulate,$(CHECKS)/xcheck_netlist,rca_xcheck_tb,$(GATE_OPTIONS) $(TOP_OPTION))
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/xcheck_netlist/sim.log --rc $(CHECKS)/xcheck_netlist/sim.rc

# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------
scan-shift:
	$(SIM_CHECK) prepare scan --out $(CHECKS)/scan --netlist $(CHECK_NETLIST) --chains $(CHAIN_REPORT)
	$(call simulate,$(CHECKS)/scan,rca_scan_tb,$(GATE_OPTIONS) $(TOP_OPTION))
	$(SIM_CHECK) judge --tag SCAN --log $(CHECKS)/scan/sim.log --rc $(CHECKS)/scan/sim.rc

# ------------------------------------------------------------------------------
#  SLVT share
# ------------------------------------------------------------------------------
vt-share:
	python3 scripts/vt_share.py $(CHECK_NETLIST)

# ------------------------------------------------------------------------------
#  SRAM clock edges
# ------------------------------------------------------------------------------
# The workload run of the bench, with a counter bound into every SRAM wrapper
# and clock gate.
clock-edges: $(CHECK_COPY)
	$(CLOCK_EDGES) prepare --out $(CHECKS)/clock_edges --rtl-list $(CHECK_RTL) --bench-list $(CHECK_BENCH)
	$(call simulate,$(CHECKS)/clock_edges,rca_tb,+test=workload)
	$(CLOCK_EDGES) judge --log $(CHECKS)/clock_edges/sim.log --rc $(CHECKS)/clock_edges/sim.rc \
	    --rtl-list $(CHECK_RTL) --top $(LEVEL)

# ------------------------------------------------------------------------------
#  Clock tree figures
# ------------------------------------------------------------------------------
# Any routed DEF: the final one by default, or a change's. Without CLOCK_SPEF
# the DEF is extracted as sign-off extracts it. Each corner runs in OpenROAD in
# a session of its own, with its own sessions' files under CLOCK_OUT.
CLOCK_DEF     ?= $(FINAL)/$(LEVEL)_final.def
CLOCK_SPEF    ?=
CLOCK_OUT     ?= $(CHECKS)/clock_figures
CLOCK_CORNERS := SS FF
CLOCK_RUN      = $(ORFS) run $(OPEN_TIMER) NUM_CORES=1 WORK_HOME=$(abspath $(CLOCK_OUT))/orfs
CLOCK_PARASITICS = $(or $(CLOCK_SPEF),$(CLOCK_OUT)/$(LEVEL).spef)

# $(1) SPEF, $(2) report stem
define clock_sessions
for corner in $(CLOCK_CORNERS); do \
    $(CLOCK_RUN) RUN_SCRIPT=scripts/clock_figures.tcl RUN_LOG_NAME_STEM=clock_figures_$$corner \
        CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF=$(abspath $(1)) CLOCK_CORNER=$$corner \
        CLOCK_REPORT=$(abspath $(2))_$$corner.txt > $(2)_$$corner.log 2>&1 \
        || { tail -20 $(2)_$$corner.log; exit 1; }; \
done
endef

clock-figures:
	test -s $(CLOCK_DEF)
	mkdir -p $(CLOCK_OUT)
	$(if $(CLOCK_SPEF),,$(CLOCK_RUN) RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=extract \
	    EXTRACT_DEF=$(abspath $(CLOCK_DEF)) EXTRACT_SPEF=$(abspath $(CLOCK_OUT))/$(LEVEL).spef > $(CLOCK_OUT)/extract.log 2>&1 \
	    || { tail -20 $(CLOCK_OUT)/extract.log; exit 1; })
	grep -q '^\*D_NET' $(CLOCK_PARASITICS)
	sha256sum $(CLOCK_DEF) $(CLOCK_PARASITICS) > $(CLOCK_OUT)/inputs.sha256
	$(call clock_sessions,$(CLOCK_PARASITICS),$(CLOCK_OUT)/clock_figures)

# The figures must stop on a SPEF that lacks one clock leaf net. The case is
# cut from the SPEF of the last run of clock-figures.
CLOCK_CASE     := $(CHECKS)/clock_figures_case
CLOCK_CASE_NET := clknet_leaf_0_clk

case-clock-figures:
	mkdir -p $(CLOCK_CASE)
	awk -v net=$(CLOCK_CASE_NET) '$$2 == net && $$1 ~ /^\*[0-9]+$$/ { index_of = $$1 } \
	    $$1 == "*D_NET" && $$2 == index_of { skip = 1; found = 1 } !skip { print } $$1 == "*END" { skip = 0 } \
	    END { exit !found }' $(CLOCK_PARASITICS) > $(CLOCK_CASE)/missing_leaf.spef
	! $(MAKE) --no-print-directory clock-figures CLOCK_SPEF=$(CLOCK_CASE)/missing_leaf.spef CLOCK_OUT=$(CLOCK_CASE) \
	    CLOCK_CORNERS=SS > $(CLOCK_CASE)/case.log 2>&1
	grep "misses 1 clock nets ($(CLOCK_CASE_NET))" $(CLOCK_CASE)/clock_figures_SS.log

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------
# Each check runs on a faulty copy made here and must reject it.
check-cases: case-xcheck-rtl case-xcheck-netlist case-scan-shift case-vt-share case-clock-edges

case-xcheck-rtl: $(CHECK_COPY)
	$(BAD_INPUT) lost-reset-rtl --out $(CHECKS)/cases/lost_reset_rtl --rtl-list $(CHECK_RTL)
	$(SIM_CHECK) prepare xcheck-rtl --out $(CHECKS)/cases/xcheck_rtl --rtl-list $(CHECKS)/cases/lost_reset_rtl/files.f
	$(call simulate,$(CHECKS)/cases/xcheck_rtl,rca_xcheck_tb,$(TOP_OPTION))
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/cases/xcheck_rtl/sim.log --rc $(CHECKS)/cases/xcheck_rtl/sim.rc \
	    --expect-fail "dec_mcs is"

case-xcheck-netlist:
	$(BAD_INPUT) lost-reset-netlist --out $(CHECKS)/cases/lost_reset_netlist --netlist $(CHECK_NETLIST)
	$(SIM_CHECK) prepare xcheck-netlist --out $(CHECKS)/cases/xcheck_netlist \
	    --netlist $(CHECKS)/cases/lost_reset_netlist/rca_lost_reset.v
	$(call simulate,$(CHECKS)/cases/xcheck_netlist,rca_xcheck_tb,$(GATE_OPTIONS) $(TOP_OPTION))
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/cases/xcheck_netlist/sim.log --rc $(CHECKS)/cases/xcheck_netlist/sim.rc \
	    --expect-fail "dec_mcs is"

case-scan-shift:
	$(BAD_INPUT) broken-link --out $(CHECKS)/cases/broken_link --netlist $(CHECK_NETLIST) --chains $(CHAIN_REPORT) --chain 3
	$(SIM_CHECK) prepare scan --out $(CHECKS)/cases/scan --netlist $(CHECKS)/cases/broken_link/rca_broken_chain.v \
	    --chains $(CHAIN_REPORT)
	$(call simulate,$(CHECKS)/cases/scan,rca_scan_tb,$(GATE_OPTIONS) $(TOP_OPTION))
	$(SIM_CHECK) judge --tag SCAN --log $(CHECKS)/cases/scan/sim.log --rc $(CHECKS)/cases/scan/sim.rc \
	    --expect-fail "SCAN ERROR chain 3 "

case-vt-share:
	$(BAD_INPUT) slvt-over --out $(CHECKS)/cases/slvt_over --netlist $(CHECK_NETLIST)
	! python3 scripts/vt_share.py $(CHECKS)/cases/slvt_over/rca_slvt.v > $(CHECKS)/cases/slvt_over/vt_share.log
	cat $(CHECKS)/cases/slvt_over/vt_share.log
	grep -q "VT SHARE FAIL" $(CHECKS)/cases/slvt_over/vt_share.log

# Each bad input is a patch of the level's RTL that the test must reject
# with the given message. The first puts the four store banks back on the
# free-running clock, as in release 1.0. A level that gates its stream data
# register (rca6) also gets that gate held open.
EDGES_CASE := $(CHECKS)/cases/clock_edges

# $(1) folder, $(2) patch in tests/cases/clock_edges, $(3) message
define edges_case
rm -rf $(1)
mkdir -p $(1)
cp -r $(CHECK_RTL_DIR) $(1)/rtl
patch -s -d $(1) -p1 < tests/cases/clock_edges/$(2).patch
sed 's|^$(CHECK_RTL_DIR)/|$(1)/rtl/|' $(CHECK_RTL) > $(1)/rtl.f
$(CLOCK_EDGES) prepare --out $(1) --rtl-list $(1)/rtl.f --bench-list $(CHECK_BENCH)
$(call simulate,$(1),rca_tb,+test=workload)
! $(CLOCK_EDGES) judge --log $(1)/sim.log --rc $(1)/sim.rc --rtl-list $(1)/rtl.f \
    --top $(LEVEL) > $(1)/judge.log
cat $(1)/judge.log
grep -q "^ERROR: $(3)" $(1)/judge.log
grep -q "^CLOCK EDGES FAIL" $(1)/judge.log
endef

case-clock-edges: $(CHECK_COPY)
	$(call edges_case,$(EDGES_CASE),ungated_banks,store bank u_store.u_bank_0 has [0-9]* edges without an access)
ifneq ($(LEVEL),rca)
	$(call edges_case,$(EDGES_CASE)_stream,stream_gate_open,unit u_estimator.u_cg_stream has [0-9]* clock edges without work)
endif

include tools/mutants.mk

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
