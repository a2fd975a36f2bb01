# ==============================================================================
#  derivative.mk  Sources and synthesis of the six-lane derivative rca6
# ==============================================================================

# The derivative is rca's rtl/, model/ and tb/ with patches of its own on
# top, applied to a copy in the build folder, so rca's sources stay as they
# are.
DERIVATIVE          := rca6
DERIVATIVE_DIR      := build/eco/$(DERIVATIVE)
DERIVATIVE_STAMPS   := build/eco/stamps
DERIVATIVE_SYNTH    := $(DERIVATIVE_DIR)/synth
DERIVATIVE_NETLIST  := $(DERIVATIVE_SYNTH)/$(DERIVATIVE).v
DERIVATIVE_PATCHES  := $(foreach part,rtl power tb,eco/$(DERIVATIVE)/$(part).patch)
DERIVATIVE_SOURCES  := $(shell find rtl model tb -type f | LC_ALL=C sort)
DERIVATIVE_INPUTS   := $(DERIVATIVE_SOURCES) $(DERIVATIVE_PATCHES) design.json scripts/eco_design.py

include tools/derivative.mk

.PHONY: derivative-copy derivative-synth derivative-cases

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
define derivative_stamp
$(DERIVATIVE_STAMPS)/$(DERIVATIVE)_$(1).sum: $(2) FORCE
	@mkdir -p $(DERIVATIVE_STAMPS)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call derivative_stamp,copy,$(DERIVATIVE_PATCHES),$(DERIVATIVE_INPUTS)))
$(eval $(call derivative_stamp,synth,$(DERIVATIVE_DIR)/design.json,$(DERIVATIVE_DIR)/rtl/files.f \
    $$$$(sed -e 's|//.*||' -e 's|#.*||' $(DERIVATIVE_DIR)/rtl/files.f) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------
# The patches apply in the order of DERIVATIVE_PATCHES, each with patch -p1
# in the copy. The file lists then name the copy's files, and the design
# description takes the new top.
derivative-copy: $(DERIVATIVE_DIR)/design.json

$(DERIVATIVE_DIR)/design.json: $(DERIVATIVE_STAMPS)/$(DERIVATIVE)_copy.sum
	rm -rf $@ $(DERIVATIVE_DIR)/rtl $(DERIVATIVE_DIR)/model $(DERIVATIVE_DIR)/tb
	mkdir -p $(DERIVATIVE_DIR)
	cp -r rtl model tb $(DERIVATIVE_DIR)/
	for patch in $(DERIVATIVE_PATCHES); do \
	    patch -p1 -d $(DERIVATIVE_DIR) --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(DERIVATIVE_DIR)/rtl/|' $(DERIVATIVE_DIR)/rtl/files.f
	sed -i -e 's|^-f rtl/|-f $(DERIVATIVE_DIR)/rtl/|' -e 's#^\(rtl\|model\|tb\)/#$(DERIVATIVE_DIR)/\1/#' $(DERIVATIVE_DIR)/tb/files.f
	! grep -n '^\(-f \)\{0,1\}\(rtl\|model\|tb\)/' $(DERIVATIVE_DIR)/rtl/files.f $(DERIVATIVE_DIR)/tb/files.f
	python3 scripts/eco_design.py design.json $(DERIVATIVE_DIR) $@ --top $(DERIVATIVE)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
# Release 1.2's synthesis script and settings on the derivative's copy
# Synthesis takes the derivative's pinned thread count, as its layout does.
$(DERIVATIVE_NETLIST): override THREADS := $(THREADS_$(DERIVATIVE))
$(DERIVATIVE_NETLIST): $(DERIVATIVE_STAMPS)/$(DERIVATIVE)_synth.sum
	rm -rf $(DERIVATIVE_SYNTH)
	mkdir -p $(DERIVATIVE_SYNTH)
	$(SYNTHESIZE) $(DERIVATIVE_DIR)/rtl/files.f $(DERIVATIVE_SYNTH) $(DERIVATIVE) \
	    > $(DERIVATIVE_SYNTH)/synth.log 2>&1 || (tail -20 $(DERIVATIVE_SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(DERIVATIVE_SYNTH)/synth.log

# ------------------------------------------------------------------------------
#  Figures against rca
# ------------------------------------------------------------------------------
# Cells by unit of rca (its own synthesis) and of the derivative, then each
# one's totals. The units of each must add up to the cell count of its own
# report. The areas are those of the abstracts, which the outline script
# counts, with every flop swapped for its scan twin.
DERIVATIVE_COMPARE := $(DERIVATIVE_SYNTH)/compare
DERIVATIVE_LEFS     = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                      $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# $(1) column, $(2) synthesis folder, $(3) top
define derivative_figures
@$(call synth_units,$(2)/$(3).v) > $(DERIVATIVE_COMPARE)/units_$(1).txt
@$(call synth_totals,$(2)) > $(DERIVATIVE_COMPARE)/totals_$(1).txt
@$(call synth_cells,$(2)) > $(DERIVATIVE_COMPARE)/cells_$(1).txt
@units=$$(awk '{sum += $$2} END {print sum}' $(DERIVATIVE_COMPARE)/units_$(1).txt); \
 cells=$$(awk '$$1 == "cells" {print $$2}' $(DERIVATIVE_COMPARE)/totals_$(1).txt); \
 test "$$units" = "$$cells" || { echo "FAIL: $(1) has $$units cells by unit against $$cells in its report"; exit 1; }
endef

derivative-synth: $(DERIVATIVE_NETLIST) $(BUILD)/synth/rca.v
	@mkdir -p $(DERIVATIVE_COMPARE)
	$(call derivative_figures,rca,$(BUILD)/synth,rca)
	$(call derivative_figures,$(DERIVATIVE),$(DERIVATIVE_SYNTH),$(DERIVATIVE))
	@LC_ALL=C join -a 1 -a 2 -e 0 -o auto $(DERIVATIVE_COMPARE)/units_rca.txt $(DERIVATIVE_COMPARE)/units_$(DERIVATIVE).txt \
	    > $(DERIVATIVE_COMPARE)/units.txt
	@printf '%-20s %10s %10s %11s\n' unit rca $(DERIVATIVE) difference
	@awk '{printf "%-20s %10d %10d %+11d\n", $$1, $$2, $$3, $$3 - $$2}' $(DERIVATIVE_COMPARE)/units.txt
	@paste -d ' ' $(foreach column,rca $(DERIVATIVE),$(DERIVATIVE_COMPARE)/totals_$(column).txt) \
	    | awk '{printf "%-20s %10s %10s " ($$1 == "area" ? "%+11.1f" : "%+11d") "\n", $$1, $$2, $$4, $$4 - $$2}'
	@awk 'function area(cell) { \
	         if (!(cell in size)) {print "FAIL: no abstract of " cell; failed = 1; exit 1} \
	         return size[cell] \
	     } \
	     FILENAME ~ /\.lef$$/ && $$1 == "MACRO" {macro = $$2} \
	     FILENAME ~ /\.lef$$/ && $$1 == "SIZE" {size[macro] = $$2 * $$4} \
	     FILENAME ~ /\.lef$$/ {next} \
	     $$3 ~ /^fakeram/ {macros += $$1 * area($$3); next} \
	     {cells += $$1 * area($$3)} \
	     $$3 ~ /^DFFHQNx/ { \
	         twin = $$3; sub(/^DFFHQNx/, "SDFHx", twin); \
	         flops += $$1; swap += $$1 * (area(twin) - area($$3)) \
	     } \
	     END { \
	         if (failed) exit 1; \
	         printf "%-36s %10.1f um2\n", "standard cells", cells; \
	         printf "%-36s %10.1f um2 (%d flops)\n", "scan swap", swap, flops; \
	         printf "%-36s %10.1f um2\n", "standard cells after the scan swap", cells + swap; \
	         printf "%-36s %10.1f um2\n", "macros", macros; \
	         printf "%-36s %10.1f um2\n", "placed area after the scan swap", cells + swap + macros \
	     }' $(DERIVATIVE_LEFS) $(DERIVATIVE_COMPARE)/cells_$(DERIVATIVE).txt
	@echo "DERIVATIVE SYNTH PASS: $(DERIVATIVE_NETLIST)"

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------
# The design description must fail on the copy when the top keeps its old
# name, and the figures on a netlist that lost a cell and on a cell without
# an abstract.
DERIVATIVE_CASES := build/checks/cases/derivative

derivative-cases: $(DERIVATIVE_NETLIST)
	rm -rf $(DERIVATIVE_CASES)
	mkdir -p $(DERIVATIVE_CASES)
	! python3 scripts/eco_design.py design.json $(DERIVATIVE_DIR) $(DERIVATIVE_CASES)/design.json \
	    > $(DERIVATIVE_CASES)/design.log
	cat $(DERIVATIVE_CASES)/design.log
	grep -q "^ECO DESIGN FAIL: no RTL file in $(DERIVATIVE_DIR) declares the top module rca$$" $(DERIVATIVE_CASES)/design.log
	cp -r $(DERIVATIVE_SYNTH) $(DERIVATIVE_CASES)/lost_cell
	sed -i '0,/^  DFFHQNx1_ASAP7_75t_R /{/^  DFFHQNx1_ASAP7_75t_R /d}' $(DERIVATIVE_CASES)/lost_cell/$(DERIVATIVE).v
	! $(MAKE) -s --no-print-directory derivative-synth DERIVATIVE_SYNTH=$(DERIVATIVE_CASES)/lost_cell \
	    -o $(DERIVATIVE_CASES)/lost_cell/$(DERIVATIVE).v > $(DERIVATIVE_CASES)/lost_cell.log 2>&1
	grep "^FAIL" $(DERIVATIVE_CASES)/lost_cell.log
	grep -q "^FAIL: $(DERIVATIVE) has [0-9]* cells by unit against [0-9]* in its report" $(DERIVATIVE_CASES)/lost_cell.log
	cp -r $(DERIVATIVE_SYNTH) $(DERIVATIVE_CASES)/no_abstract
	sed -i 's/ DFFHQNx1_ASAP7_75t_R$$/ DFFHQNx9_ASAP7_75t_R/' $(DERIVATIVE_CASES)/no_abstract/cells_flat.txt
	! $(MAKE) -s --no-print-directory derivative-synth DERIVATIVE_SYNTH=$(DERIVATIVE_CASES)/no_abstract \
	    -o $(DERIVATIVE_CASES)/no_abstract/$(DERIVATIVE).v > $(DERIVATIVE_CASES)/no_abstract.log 2>&1
	grep "^FAIL" $(DERIVATIVE_CASES)/no_abstract.log
	grep -q "^FAIL: no abstract of DFFHQNx9_ASAP7_75t_R" $(DERIVATIVE_CASES)/no_abstract.log

# ------------------------------------------------------------------------------
#  Release of the derivative
# ------------------------------------------------------------------------------
# The copy and its netlist come first, since the layout's make reads the
# copy's file list when it starts. SIGNOFF_FLAGS=--release applies the
# release bars.
.PHONY: signoff-rca6

signoff-rca6:
	$(MAKE) --no-print-directory derivative-copy derivative-synth
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) signoff
