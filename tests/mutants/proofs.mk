# ==============================================================================
#  proofs.mk  Open miter and directed run of mutants 90 and 92
# ==============================================================================

# The include comes after the Makefile's own targets, which keep the default.
PROOFS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Both mutants are answered on the patched copy of release 1.2.1 that make
# eco-copy writes, as the rest of R13.
PROOFS      := build/mutants/proofs
PROOF_COPY   = $(MAKE) --no-print-directory mutant-copy MUTANTS=$(PROOFS) MUTANT_BASE=$(ECO_DIR)
PROOF_FILES  = $(notdir $(shell sed -e 's|//.*||' -e 's|#.*||' $(ECO_DIR)/rtl/files.f))
PROOF_MACROS = $(ECO_DIR)/tb/macros/fakeram_256x64.sv $(ECO_DIR)/tb/macros/fakeram_256x128.sv

.PHONY: mutant-m092-miter mutant-m090-cause

# ------------------------------------------------------------------------------
#  Mutant 92: configuration capture gate held open
# ------------------------------------------------------------------------------
# The block is cut down to the configuration path: the register file, the
# configuration handshake, the sequencer and the stream port. The lanes' and
# the estimator's results reach the sequencer as free inputs shared by both
# designs, and the register values enter the handshake as one. The active
# configuration is compared while the core is out of reset, in slices of 64
# bits, one proof each, since PDR did not close all 487 bits at once.
M092_MITER = python3 tests/mutants/cut_miter.py --top rca --golden $(ECO_DIR)/rtl --mutant $(PROOFS)/m092/rtl \
    --files $(PROOF_FILES) --model tests/xcheck/icg_model.sv $(addprefix --model ,$(PROOF_MACROS)) \
    --cut estimates_ready --cut last_pass_done --cut deciding --cut config_regs \
    --compare-when core_reset_n --tie "scan_en=1'b0" \
    --probe fft_tready --probe u_ahb.commit_write --probe fabric_reset_n --probe u_cfg_xfer.load \
    --probe config_update --probe core_reset_n \
    --monitor tests/mutants/m092_window.sv --monitor-top m092_window \
    --connect clk=clk --connect hclk=hclk --connect rst_n=rst_n --connect pkt_start=pkt_start \
    --connect fft_tready=fft_tready --connect commit_write=u_ahb.commit_write \
    --connect fabric_reset_n=fabric_reset_n --connect load=u_cfg_xfer.load --connect config_update=config_update

M092_SLICES := 63:0 127:64 191:128 255:192 319:256 383:320 447:384 486:448

# $(1) slice
define m092_slice
/usr/bin/time -f "%e s" $(M092_MITER) --compare 'config_active[$(1)]' --out $(PROOFS)/m092/window_$(subst :,_,$(1))

endef

# The proof must hold with both windows on every slice, and each window,
# left out, must let the miter find the difference.
mutant-m092-miter: eco-copy
	$(PROOF_COPY) MUTANT=m092
	$(foreach slice,$(M092_SLICES),$(call m092_slice,$(slice)))
	/usr/bin/time -f "%e s" $(M092_MITER) --compare 'config_active[63:0]' --monitor-param COMMIT=0 \
	    --out $(PROOFS)/m092/no_commit; test $$? -eq 1
	/usr/bin/time -f "%e s" $(M092_MITER) --compare 'config_active[63:0]' --monitor-param FABRIC=0 \
	    --out $(PROOFS)/m092/no_fabric; test $$? -eq 1

# ------------------------------------------------------------------------------
#  Mutant 90: completeness sampled at every store read
# ------------------------------------------------------------------------------
# A directed run completes the store during the passes. The patched copy
# must report the store incomplete at the first read (LAST.WAKE_CAUSE bit 13),
# and the mutant must not.
M090_RUN = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module m090_cause_tb

# $(1) design folder, $(2) rtl folder
define m090_run
rm -rf $(PROOFS)/m090/$(1)
mkdir -p $(PROOFS)/m090/$(1)
$(M090_RUN) --Mdir $(PROOFS)/m090/$(1)/obj $(addprefix $(2)/,$(PROOF_FILES)) tests/xcheck/icg_model.sv \
    $(PROOF_MACROS) tests/mutants/m090_cause_tb.sv > $(PROOFS)/m090/$(1)/build.log 2>&1 \
    || (tail -20 $(PROOFS)/m090/$(1)/build.log; exit 1)
$(PROOFS)/m090/$(1)/obj/Vm090_cause_tb > $(PROOFS)/m090/$(1)/run.log 2>&1
sed -n 's/^/$(1): /p' $(PROOFS)/m090/$(1)/run.log | grep -v 'Verilator\|finish'
endef

mutant-m090-cause: eco-copy
	$(PROOF_COPY) MUTANT=seed2_m090
	$(call m090_run,golden,$(ECO_DIR)/rtl)
	$(call m090_run,mutant,$(PROOFS)/seed2_m090/rtl)
	grep -q '^LAST.WAKE_CAUSE .1...$$' $(PROOFS)/m090/golden/run.log
	grep -q '^LAST.WAKE_CAUSE .0...$$' $(PROOFS)/m090/mutant/run.log

.DEFAULT_GOAL := $(PROOFS_DEFAULT_GOAL)
