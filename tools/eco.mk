# ==============================================================================
#  eco.mk  Synthesis figures of a change against the release
# ==============================================================================

# $(1) synthesis folder. Cell and register counts of the synthesis report.
synth_counts = awk '$$1 == "cells" || $$1 == "registers" {print $$1, $$2}' $(1)/results.txt

# $(1) synthesis folder. RTL names and instances of the kept registers, by RTL
# name.
synth_registers = awk -F '\t' '$$2 == "kept" {print $$1 "\t" $$3}' $(1)/registers.tsv | LC_ALL=C sort
