# ==============================================================================
#  mutants.mk  Equivalence proofs and bench runs of RTL mutants
# ==============================================================================

# The include comes ahead of the Makefile's own targets, which keep the default.
MUTANTS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# A mutant is a patch in tests/mutants, applied to a copy of rtl/ in the build
# folder. MUTANT names the patch without its suffix. MUTANT_BASE is the tree
# whose rtl/ and file lists the copy takes: the release's sources, or a
# change's patched copy. MUTANT_TOP is the copy's top, whose lanes the
# clock-edge test expects.
MUTANTS       ?= build/mutants
MUTANT_BASE   ?= .
MUTANT_TOP    ?= rca
MUTANT        ?= m110
MUTANT_TEST   ?= config
MUTANT_UNIT   ?= rca_decision
MUTANT_PARAMS ?=
MUTANT_CLOCKS ?= clk
MUTANT_RESETS ?= reset_n
MUTANT_RESET_CYCLES ?= 2
MUTANT_WALL   ?= 1800

.PHONY: mutant-copy mutant-bench mutant-bench-cases mutant-edges mutant-edges-cases mutant-proof mutant-proof-case \
        mutant-eco-cases mutant-eco-bench mutant-eco-edges mutant-eco-proofs mutant-eco-miter \
        mutant-rca6-cases mutant-rca6-bench mutant-rca6-edges mutant-rca6-edges-cases

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------
# $(1) patch name
define mutant_copy
rm -rf $(MUTANTS)/$(1)
mkdir -p $(MUTANTS)/$(1)
cp -r $(MUTANT_BASE)/rtl $(MUTANTS)/$(1)/rtl
patch -s -d $(MUTANTS)/$(1) -p1 < tests/mutants/$(1).patch
sed 's|^.*rtl/|$(MUTANTS)/$(1)/rtl/|' $(MUTANT_BASE)/rtl/files.f > $(MUTANTS)/$(1)/rtl.f
sed 's|^-f .*|-f $(MUTANTS)/$(1)/rtl.f|' $(MUTANT_BASE)/tb/files.f > $(MUTANTS)/$(1)/bench.f
echo tests/xcheck/icg_model.sv >> $(MUTANTS)/$(1)/bench.f
endef

mutant-copy:
	$(call mutant_copy,$(MUTANT))

# ------------------------------------------------------------------------------
#  Bench on a mutant
# ------------------------------------------------------------------------------
# $(1) patch name, $(2) run of the bench. The log ends with BENCH PASS or
# BENCH FAIL.
define mutant_bench
$(SIMULATE) -f $(MUTANTS)/$(1)/bench.f --top rca_tb +test=$(2) > $(MUTANTS)/$(1)/$(2).log 2>&1; \
    echo "$(1) test=$(2): exit $$?, $$(grep -c '^MISMATCH' $(MUTANTS)/$(1)/$(2).log) mismatches, $$(grep -h '^BENCH' $(MUTANTS)/$(1)/$(2).log)"
endef

mutant-bench:
	$(call mutant_copy,$(MUTANT))
	$(call mutant_bench,$(MUTANT),$(MUTANT_TEST))

# Each new check of the bench on its bad input: the run must fail with the
# check's own message.
# $(1) patch name, $(2) run of the bench, $(3) message
define mutant_case
$(call mutant_copy,$(1))
$(call mutant_bench,$(1),$(2))
grep -q '^BENCH FAIL' $(MUTANTS)/$(1)/$(2).log
grep -m 1 '^MISMATCH.*$(3)' $(MUTANTS)/$(1)/$(2).log
endef

mutant-bench-cases:
	$(call mutant_case,bad_config_uncommitted,config,after register writes without a commit)
	$(call mutant_case,bad_config_follows,config,started just before the COMMIT data phase)
	$(call mutant_case,bad_config_slow,config,started at the arrival bound)
	$(call mutant_case,bad_port_reset,config,decision port not zero)
	$(call mutant_case,bad_port_reset,core_reset,neither held nor zero during a core reset)

# ------------------------------------------------------------------------------
#  Clock edges on a mutant
# ------------------------------------------------------------------------------
# $(1) patch name
define mutant_edges
$(call mutant_copy,$(1))
$(CLOCK_EDGES) prepare --out $(MUTANTS)/$(1)/edges --rtl-list $(MUTANTS)/$(1)/rtl.f \
    --bench-list $(MUTANT_BASE)/tb/files.f
$(call simulate,$(MUTANTS)/$(1)/edges,rca_tb,+test=workload)
endef

mutant-edges:
	$(call mutant_edges,$(MUTANT))
	$(CLOCK_EDGES) judge --log $(MUTANTS)/$(MUTANT)/edges/sim.log --rc $(MUTANTS)/$(MUTANT)/edges/sim.rc \
	    --rtl-list $(MUTANTS)/$(MUTANT)/rtl.f --top $(MUTANT_TOP)

# A mutant that holds an SRAM's clock gate open passes the bench, so the
# workload must pass and the clock-edge test must fail with the given message.
# $(1) patch name, $(2) message
define mutant_edges_case
$(call mutant_edges,$(1))
! $(CLOCK_EDGES) judge --log $(MUTANTS)/$(1)/edges/sim.log --rc $(MUTANTS)/$(1)/edges/sim.rc \
    --rtl-list $(MUTANTS)/$(1)/rtl.f --top $(MUTANT_TOP) > $(MUTANTS)/$(1)/edges/judge.log
cat $(MUTANTS)/$(1)/edges/judge.log
! grep -q '^ERROR: the workload run' $(MUTANTS)/$(1)/edges/judge.log
grep -q '^ERROR: $(2)' $(MUTANTS)/$(1)/edges/judge.log
endef

mutant-edges-cases:
	$(call mutant_edges_case,m109,L-LTF macro u_estimator.u_ltf_ram_0 has [0-9]* edges without an access)
	$(call mutant_edges_case,bank_gate_open,store bank u_store.u_bank_0 has [0-9]* edges without an access)

# ------------------------------------------------------------------------------
#  Equivalence of a mutant
# ------------------------------------------------------------------------------
# The mutated unit is synthesized alone and proved against the reference of
# the unit's own RTL, from a reset of the unit. Only exit 0 is a proof.
# MUTANT_PARAMS gives the unit the parameters of the instance that the mutant
# lies in, and MUTANT_MACROS adds the SRAM views for a unit that holds them.
MUTANT_MACROS ?=
MUTANT_LIBS = $(sort $(wildcard $(foreach vt,RVT LVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(foreach macro,$(MUTANT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MUTANT_FILES ?= rtl/rca_pkg.sv rtl/rca_clock_gate.sv rtl/$(MUTANT_UNIT).sv

# $(1) patch name
define mutant_proof
$(call mutant_copy,$(1))
mkdir -p $(MUTANTS)/$(1)/equiv/inputs
gatesyn --top $(MUTANT_UNIT) $(MUTANT_PARAMS) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --same-polarity --registers keep \
    --dont-use 'ICG*' --threads $(CHECK_THREADS) --stages $(MUTANTS)/$(1)/equiv/inputs/stages \
    -o $(MUTANTS)/$(1)/equiv/inputs/netlist.v $(addprefix $(MUTANTS)/$(1)/,$(MUTANT_FILES)) \
    > $(MUTANTS)/$(1)/equiv/synth.log 2>&1 || (tail -20 $(MUTANTS)/$(1)/equiv/synth.log; exit 1)
gatesyn ref --top $(MUTANT_UNIT) $(MUTANT_PARAMS) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
    -o $(MUTANTS)/$(1)/equiv/inputs/reference.v $(addprefix $(MUTANT_BASE)/,$(MUTANT_FILES)) \
    > $(MUTANTS)/$(1)/equiv/ref.log 2>&1 || (tail -20 $(MUTANTS)/$(1)/equiv/ref.log; exit 1)
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(MUTANT_UNIT)'" \
  "verilog_design2_top: '$(MUTANT_UNIT)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(MUTANT_CLOCKS),'$(clock)'))]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "reset: {$(subst @, ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(MUTANT_RESETS),$(reset):@0)))}" \
  "reset_cycles: $(MUTANT_RESET_CYCLES)" \
  "unset_registers: chosen_after_reset" \
  "hints: ['inputs/stages']" \
  "threads: $(CHECK_THREADS)" \
  "budget_wall_s: $(MUTANT_WALL)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > $(MUTANTS)/$(1)/equiv/job.yaml
endef

mutant-proof:
	$(call mutant_proof,$(MUTANT))
	cd $$(realpath $(MUTANTS)/$(MUTANT)/equiv) && /usr/bin/time -f "%e s" eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict\|PASS\|s$$" run.log | tail -3; exit $$status

# The proof must fail on a mutant that a port shows.
mutant-proof-case:
	$(call mutant_proof,gate_short)
	cd $$(realpath $(MUTANTS)/gate_short/equiv) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; test $$status -eq 1

# ------------------------------------------------------------------------------
#  Mutants of rca's second draw
# ------------------------------------------------------------------------------
# The survivors of the second draw (--seed 2) on release 1.2.1's sources and
# mutant 110, answered on rtl/, which holds those sources. A mutant that a port or a register shows
# must fail its run of the bench with that check's message. One that only
# holds a gate open, or shuts it a cycle early, must pass the workload and
# fail the clock-edge test. One that changes neither needs a proof.
MUTANT_ECO := build/mutants/eco

mutant-eco-cases:
	$(MAKE) --no-print-directory mutant-eco-bench mutant-eco-edges MUTANTS=$(MUTANT_ECO) MUTANT_BASE=.

mutant-eco-bench:
	$(call mutant_case,seed2_m001,baseline,HYP1_0: expected)
	$(call mutant_case,seed2_m019,extremes,HYP1_1: expected)
	$(call mutant_case,seed2_m026,decision,CNT_A.FORCED: expected 256)
	$(call mutant_case,seed2_m031,decision,decision [0-9]*: chains 1011 mcs 8)
	$(call mutant_case,seed2_m090,core_reset,LAST.WAKE_CAUSE of decision [0-9]*: expected 01100)

mutant-eco-edges:
	$(call mutant_edges_case,seed2_m000,unit u_estimator has [0-9]* clock edges without work)
	$(call mutant_edges_case,seed2_m024,unit g_lane.1..u_lane has [0-9]* clock edges without work)
	$(call mutant_edges_case,seed2_m100,unit g_lane.3..u_lane has work in [0-9]* cycles without a clock edge)
	$(call mutant_edges_case,m110,unit u_decision has [0-9]* clock edges without work)

# Mutant 6 lies in u_stat_xfer, so the handshake is proved with its
# parameters. Mutant 90 shows at the store's own ports, so only the whole
# block can be proved.
MUTANT_ECO_PROOF = $(MAKE) --no-print-directory mutant-proof MUTANTS=$(MUTANT_ECO) MUTANT_BASE=.

# The equivalence tool ends undecided on mutant 6, whose count runs through
# other codes to the same end, so an open miter and PDR stand in for it. The
# miter must find the difference of a handshake that goes live early.
MUTANT_MITER = python3 tests/mutants/miter_proof.py --top rca_handshake \
    --param WIDTH=611 --param CLEAR=1 --param SETTLE=16 --model tests/xcheck/icg_model.sv \
    --files rca_pkg.sv rca_clock_gate.sv rca_sync.sv rca_handshake.sv --golden rtl

MUTANT_MITERS := $(MUTANT_ECO)/miter

mutant-eco-miter:
	$(MAKE) --no-print-directory mutant-copy MUTANT=seed2_m006 MUTANTS=$(MUTANT_MITERS) MUTANT_BASE=.
	$(MUTANT_MITER) --mutant $(MUTANT_MITERS)/seed2_m006/rtl --out $(MUTANT_MITERS)/seed2_m006/miter
	$(MAKE) --no-print-directory mutant-copy MUTANT=settle_short MUTANTS=$(MUTANT_MITERS) MUTANT_BASE=.
	$(MUTANT_MITER) --mutant $(MUTANT_MITERS)/settle_short/rtl --out $(MUTANT_MITERS)/settle_short/miter; \
	    test $$? -eq 1

mutant-eco-proofs:
	$(MUTANT_ECO_PROOF) MUTANT=seed2_m006 MUTANT_UNIT=rca_handshake \
	    MUTANT_PARAMS="-G WIDTH=611 -G CLEAR=1 -G SETTLE=16" MUTANT_CLOCKS="src_clk dst_clk" \
	    MUTANT_RESETS="src_reset_n dst_reset_n" \
	    MUTANT_FILES="rtl/rca_pkg.sv rtl/rca_clock_gate.sv rtl/rca_sync.sv rtl/rca_handshake.sv"
	$(MUTANT_ECO_PROOF) MUTANT=seed2_m090 MUTANT_UNIT=rca MUTANT_CLOCKS="clk hclk" MUTANT_RESETS="rst_n hresetn" \
	    MUTANT_RESET_CYCLES=4 MUTANT_MACROS="fakeram_256x64 fakeram_256x128" MUTANT_FILES="$(shell cat rtl/files.f)"

# ------------------------------------------------------------------------------
#  Mutants of rca6
# ------------------------------------------------------------------------------
# Bench cases and survivors of rca6's default draw, on the copy that make
# derivative-copy patches. A status crossing that sends only on a change
# leaves STATUS and LAST at 0 after a fabric reset with the core idle, and
# the locked bench reads the status only after a decision. The clock-edge
# test reads the copy's own top, so that all six lanes are counted. Mutant 93
# holds the configuration capture gate open and is proved by make
# mutant-rca6-m093-miter (tests/mutants/proofs.mk).
MUTANT_RCA6 := build/mutants/rca6

mutant-rca6-cases: derivative-copy
	$(MAKE) --no-print-directory mutant-rca6-bench MUTANTS=$(MUTANT_RCA6) MUTANT_BASE=build/eco/rca6

mutant-rca6-bench:
	$(call mutant_case,status_on_change,fabric_reset_idle,LAST after a fabric reset with the core idle)
	$(call mutant_case,status_on_change,fabric_reset,LAST after a fabric reset with the core idle)

mutant-rca6-edges: derivative-copy
	$(MAKE) --no-print-directory mutant-rca6-edges-cases MUTANTS=$(MUTANT_RCA6) MUTANT_BASE=$(DERIVATIVE_DIR) \
	    MUTANT_TOP=$(DERIVATIVE)

mutant-rca6-edges-cases:
	$(call mutant_edges_case,rca6_m090,unit g_lane.4..u_lane has [0-9]* clock edges without work)

.DEFAULT_GOAL := $(MUTANTS_DEFAULT_GOAL)
