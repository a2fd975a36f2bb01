# ==============================================================================
#  checks.mk  Simulations and scripts of the project's own checks
# ==============================================================================

# The include comes ahead of the Makefile's own targets, which keep the default.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CHECKS         := build/checks
CHECK_THREADS  ?= 4
CHECK_SEED     ?= 1
CHECK_TIMEOUT  ?= 900
CHECK_NETLIST ?= build/flow/place/rca_placed.v
CHAIN_REPORT   ?= build/flow/orfs/reports/asap7/rca/base/scan_chains.txt
SIM_CHECK      := python3 scripts/sim_check.py
BAD_INPUT      := python3 tests/cases/bad_inputs/make_bad_input.py
CLOCK_EDGES    := python3 scripts/clock_edges.py

# Four-state runs of the simulator. Netlists run without specify blocks, so
# the cells have no delay.
SIMULATE      = timeout $(CHECK_TIMEOUT) poppy sim --seed $(CHECK_SEED) --threads $(CHECK_THREADS)
GATE_OPTIONS  = -nospecify

# $(1) folder with files.f, $(2) bench top, $(3) options
define simulate
$(SIMULATE) -f $(1)/files.f --top $(2) $(3) > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.rc
endef

.PHONY: checks xcheck-rtl xcheck-netlist scan-shift vt-share clock-figures clock-edges check-cases \
        case-xcheck-rtl case-xcheck-netlist case-scan-shift case-vt-share case-clock-edges

checks: xcheck-rtl xcheck-netlist scan-shift vt-share clock-edges

# ------------------------------------------------------------------------------
#  Four-state reset check
# ------------------------------------------------------------------------------
xcheck-rtl:
	$(SIM_CHECK) prepare xcheck-rtl --out $(CHECKS)/xcheck_rtl
	$(call simulate,$(CHECKS)/xcheck_rtl,rca_xcheck_tb,)
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/xcheck_rtl/sim.log --rc $(CHECKS)/xcheck_rtl/sim.rc

xcheck-netlist:
	$(SIM_CHECK) prepare xcheck-netlist --out $(CHECKS)/xcheck_netlist --netlist $(CHECK_NETLIST)
	$(call simulate,$(CHECKS)/xcheck_netlist,rca_xcheck_tb,$(GATE_OPTIONS))
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/xcheck_netlist/sim.log --rc $(CHECKS)/xcheck_netlist/sim.rc

# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------
scan-shift:
	$(SIM_CHECK) prepare scan --out $(CHECKS)/scan --netlist $(CHECK_NETLIST) --chains $(CHAIN_REPORT)
	$(call simulate,$(CHECKS)/scan,rca_scan_tb,$(GATE_OPTIONS))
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
clock-edges:
	$(CLOCK_EDGES) prepare --out $(CHECKS)/clock_edges
	$(call simulate,$(CHECKS)/clock_edges,rca_tb,+test=workload)
	$(CLOCK_EDGES) judge --log $(CHECKS)/clock_edges/sim.log --rc $(CHECKS)/clock_edges/sim.rc

# ------------------------------------------------------------------------------
#  Clock tree figures
# ------------------------------------------------------------------------------
# Runs in the layout flow on its routed database.
clock-figures:
	mkdir -p $(CHECKS)
	for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=scripts/clock_figures.tcl RUN_LOG_NAME_STEM=clock_figures_$$corner CLOCK_CORNER=$$corner \
	        CLOCK_REPORT=$(abspath $(CHECKS))/clock_figures_$$corner.txt > $(CHECKS)/clock_figures_$$corner.log 2>&1 \
	        || { tail -20 $(CHECKS)/clock_figures_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------
# Each check runs on a faulty copy made here and must reject it.
check-cases: case-xcheck-rtl case-xcheck-netlist case-scan-shift case-vt-share case-clock-edges

case-xcheck-rtl:
	$(BAD_INPUT) lost-reset-rtl --out $(CHECKS)/cases/lost_reset_rtl
	$(SIM_CHECK) prepare xcheck-rtl --out $(CHECKS)/cases/xcheck_rtl --rtl-list $(CHECKS)/cases/lost_reset_rtl/files.f
	$(call simulate,$(CHECKS)/cases/xcheck_rtl,rca_xcheck_tb,)
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/cases/xcheck_rtl/sim.log --rc $(CHECKS)/cases/xcheck_rtl/sim.rc \
	    --expect-fail "dec_mcs is"

case-xcheck-netlist:
	$(BAD_INPUT) lost-reset-netlist --out $(CHECKS)/cases/lost_reset_netlist --netlist $(CHECK_NETLIST)
	$(SIM_CHECK) prepare xcheck-netlist --out $(CHECKS)/cases/xcheck_netlist \
	    --netlist $(CHECKS)/cases/lost_reset_netlist/rca_lost_reset.v
	$(call simulate,$(CHECKS)/cases/xcheck_netlist,rca_xcheck_tb,$(GATE_OPTIONS))
	$(SIM_CHECK) judge --tag XCHECK --log $(CHECKS)/cases/xcheck_netlist/sim.log --rc $(CHECKS)/cases/xcheck_netlist/sim.rc \
	    --expect-fail "dec_mcs is"

case-scan-shift:
	$(BAD_INPUT) broken-link --out $(CHECKS)/cases/broken_link --netlist $(CHECK_NETLIST) --chains $(CHAIN_REPORT) --chain 3
	$(SIM_CHECK) prepare scan --out $(CHECKS)/cases/scan --netlist $(CHECKS)/cases/broken_link/rca_broken_chain.v \
	    --chains $(CHAIN_REPORT)
	$(call simulate,$(CHECKS)/cases/scan,rca_scan_tb,$(GATE_OPTIONS))
	$(SIM_CHECK) judge --tag SCAN --log $(CHECKS)/cases/scan/sim.log --rc $(CHECKS)/cases/scan/sim.rc \
	    --expect-fail "SCAN ERROR chain 3 "

case-vt-share:
	$(BAD_INPUT) slvt-over --out $(CHECKS)/cases/slvt_over --netlist $(CHECK_NETLIST)
	! python3 scripts/vt_share.py $(CHECKS)/cases/slvt_over/rca_slvt.v > $(CHECKS)/cases/slvt_over/vt_share.log
	cat $(CHECKS)/cases/slvt_over/vt_share.log
	grep -q "VT SHARE FAIL" $(CHECKS)/cases/slvt_over/vt_share.log

# The bad input puts the four store banks back on the free-running clock, as
# in release 1.0.
EDGES_CASE := $(CHECKS)/cases/clock_edges

case-clock-edges:
	rm -rf $(EDGES_CASE)
	mkdir -p $(EDGES_CASE)
	cp -r rtl $(EDGES_CASE)/rtl
	patch -s -d $(EDGES_CASE) -p1 < tests/cases/clock_edges/ungated_banks.patch
	sed 's|^rtl/|$(EDGES_CASE)/rtl/|' rtl/files.f > $(EDGES_CASE)/rtl.f
	$(CLOCK_EDGES) prepare --out $(EDGES_CASE) --rtl-list $(EDGES_CASE)/rtl.f
	$(call simulate,$(EDGES_CASE),rca_tb,+test=workload)
	! $(CLOCK_EDGES) judge --log $(EDGES_CASE)/sim.log --rc $(EDGES_CASE)/sim.rc > $(EDGES_CASE)/judge.log
	cat $(EDGES_CASE)/judge.log
	grep -q "^ERROR: store bank u_store.u_bank_0 has [0-9]* edges without an access" $(EDGES_CASE)/judge.log
	grep -q "^CLOCK EDGES FAIL" $(EDGES_CASE)/judge.log

include tools/mutants.mk

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
