# ==============================================================================
#  proofs.mk  Window proofs and directed run of mutants
# ==============================================================================

# The include comes after the Makefile's own targets, which keep the default.
PROOFS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Both mutants of rca are answered on rtl/, as the rest of R13. rca6's
# capture gate mutant is answered on the copy that make derivative-copy
# writes.
PROOFS := build/mutants/proofs

# $(1) copy
proof_copy   = $(MAKE) --no-print-directory mutant-copy MUTANTS=$(PROOFS) MUTANT_BASE=$(1)
proof_files  = $(notdir $(shell sed -e 's|//.*||' -e 's|#.*||' $(1)/rtl/files.f))
proof_macros = $(1)/tb/macros/fakeram_256x64.sv $(1)/tb/macros/fakeram_256x128.sv

.PHONY: mutant-m092-miter mutant-rca6-m093-miter mutant-m090-cause

# ------------------------------------------------------------------------------
#  Mutant 92: configuration capture gate held open
# ------------------------------------------------------------------------------
# The block is cut down to the configuration path: the register file, the
# configuration handshake, the sequencer and the stream port. The lanes' and
# the estimator's results reach the sequencer as free inputs shared by both
# designs, and the register values enter the handshake as one. The active
# configuration is compared while the core is out of reset, in slices of 64
# bits, one proof each, since PDR did not close all 487 bits at once.
# $(1) copy, $(2) top, $(3) mutant
window_miter = python3 tests/mutants/cut_miter.py --top $(2) --golden $(1)/rtl --mutant $(PROOFS)/$(3)/rtl \
    --files $(call proof_files,$(1)) --model tests/xcheck/icg_model.sv $(addprefix --model ,$(call proof_macros,$(1))) \
    --cut estimates_ready --cut last_pass_done --cut deciding --cut config_regs \
    --compare-when core_reset_n --tie "scan_en=1'b0" \
    --probe fft_tready --probe u_ahb.commit_write --probe fabric_reset_n --probe u_cfg_xfer.load \
    --probe config_update --probe core_reset_n \
    --monitor tests/mutants/m092_window.sv --monitor-top m092_window \
    --connect clk=clk --connect hclk=hclk --connect rst_n=rst_n --connect pkt_start=pkt_start \
    --connect fft_tready=fft_tready --connect commit_write=u_ahb.commit_write \
    --connect fabric_reset_n=fabric_reset_n --connect load=u_cfg_xfer.load --connect config_update=config_update

WINDOW_SLICES := 63:0 127:64 191:128 255:192 319:256 383:320 447:384 486:448

# $(1) copy, $(2) top, $(3) mutant, $(4) slice
define window_slice
/usr/bin/time -f "%e s" $(call window_miter,$(1),$(2),$(3)) --compare 'config_active[$(4)]' --out $(PROOFS)/$(3)/window_$(subst :,_,$(4))

endef

# The proof must hold with both windows on every slice, and each window,
# left out, must let the miter find the difference.
# $(1) copy, $(2) top, $(3) mutant
define window_proof
$(call proof_copy,$(1)) MUTANT=$(3)
$(foreach slice,$(WINDOW_SLICES),$(call window_slice,$(1),$(2),$(3),$(slice)))
/usr/bin/time -f "%e s" $(call window_miter,$(1),$(2),$(3)) --compare 'config_active[63:0]' --monitor-param COMMIT=0 \
    --out $(PROOFS)/$(3)/no_commit; test $$? -eq 1
/usr/bin/time -f "%e s" $(call window_miter,$(1),$(2),$(3)) --compare 'config_active[63:0]' --monitor-param FABRIC=0 \
    --out $(PROOFS)/$(3)/no_fabric; test $$? -eq 1
endef

mutant-m092-miter:
	$(call window_proof,.,rca,m092)

# Mutant 93 of rca6's default draw is the same function on the derivative's
# top, whose six lanes the cut leaves out as it does rca's four.
mutant-rca6-m093-miter: derivative-copy
	$(call window_proof,$(DERIVATIVE_DIR),$(DERIVATIVE),rca6_m093)

# ------------------------------------------------------------------------------
#  Mutant 90: completeness sampled at every store read
# ------------------------------------------------------------------------------
# A directed run completes the store during the passes. The RTL
# must report the store incomplete at the first read (LAST.WAKE_CAUSE bit 13),
# and the mutant must not.
M090_RUN = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module m090_cause_tb

# $(1) design folder, $(2) rtl folder
define m090_run
rm -rf $(PROOFS)/m090/$(1)
mkdir -p $(PROOFS)/m090/$(1)
$(M090_RUN) --Mdir $(PROOFS)/m090/$(1)/obj $(addprefix $(2)/,$(call proof_files,.)) tests/xcheck/icg_model.sv \
    $(call proof_macros,.) tests/mutants/m090_cause_tb.sv > $(PROOFS)/m090/$(1)/build.log 2>&1 \
    || (tail -20 $(PROOFS)/m090/$(1)/build.log; exit 1)
$(PROOFS)/m090/$(1)/obj/Vm090_cause_tb > $(PROOFS)/m090/$(1)/run.log 2>&1
sed -n 's/^/$(1): /p' $(PROOFS)/m090/$(1)/run.log | grep -v 'Verilator\|finish'
endef

mutant-m090-cause:
	$(call proof_copy,.) MUTANT=seed2_m090
	$(call m090_run,golden,rtl)
	$(call m090_run,mutant,$(PROOFS)/seed2_m090/rtl)
	grep -q '^LAST.WAKE_CAUSE .1...$$' $(PROOFS)/m090/golden/run.log
	grep -q '^LAST.WAKE_CAUSE .0...$$' $(PROOFS)/m090/mutant/run.log

.DEFAULT_GOAL := $(PROOFS_DEFAULT_GOAL)
