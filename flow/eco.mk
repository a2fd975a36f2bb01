# ==============================================================================
#  eco.mk  Patched copy of the sources for a change, and its synthesis
# ==============================================================================

# The release's rtl/, model/ and tb/ stay as they are, so that make still
# rebuilds the release. A change's RTL, model and bench are its patches in
# eco/NAME/, applied to a copy in the build folder, which its synthesis and
# its own sign-off configuration read.
ECO          ?= wake_cause
ECO_DIR      := build/eco/$(ECO)
ECO_STAMPS   := build/eco/stamps
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_SIGNOFF  := signoff/rca_$(ECO).toml
ECO_JOBS     ?= 4
ECO_PATCHES  := $(foreach part,rtl model tb,eco/$(ECO)/$(part).patch)
ECO_SOURCES  := $(shell find rtl model tb -type f | LC_ALL=C sort)

include tools/eco.mk

.PHONY: eco-copy eco-synth eco-source-checks

# Release 1.2.1's change, WAKE_CAUSE, is part of rtl/, model/ and tb/ since
# release 1.4, so its patches no longer apply to them. Its copy, its
# metal-only change on release 1.2's layout and its own sign-off run at
# commit 5baa2b7, and stop here with that message.
ECO_RETIRED := wake_cause
eco_retired = if [ -n "$(filter $(1),$(ECO_RETIRED))" ]; then \
    echo "FAIL: the change $(1) is part of rtl/, model/ and tb/; its patches and stages run at commit 5baa2b7"; exit 1; fi

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
# Stamps as in the Makefile, kept apart from the release's. A missing patch
# stops the copy here.
define eco_stamp
$(ECO_STAMPS)/$(ECO)_$(1).sum: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,copy,$(ECO_PATCHES),$(ECO_SOURCES) $(ECO_PATCHES) design.json scripts/eco_design.py))
$(eval $(call eco_stamp,synth,$(ECO_DIR)/design.json,$(ECO_DIR)/rtl/files.f \
    $$$$(sed -e 's|//.*||' -e 's|#.*||' $(ECO_DIR)/rtl/files.f) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk))

# ------------------------------------------------------------------------------
#  Patched copy
# ------------------------------------------------------------------------------
# The patches apply in this order, each with patch -p1 in the copy. The file
# lists and the design description then name the copy's files.
eco-copy: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_STAMPS)/$(ECO)_copy.sum
	@$(call eco_retired,$(ECO))
	rm -rf $@ $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl model tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_DIR) --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_DIR)/rtl/files.f
	sed -i -e 's|^-f rtl/|-f $(ECO_DIR)/rtl/|' -e 's#^\(rtl\|model\|tb\)/#$(ECO_DIR)/\1/#' $(ECO_DIR)/tb/files.f
	python3 scripts/eco_design.py design.json $(ECO_DIR) $@

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
# The release's synthesis script and settings, on the copy's RTL. The netlist
# is the reference of the change's sign-off.
$(ECO_SYNTH)/rca.v: $(ECO_STAMPS)/$(ECO)_synth.sum
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(ECO_DIR)/rtl/files.f $(ECO_SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log

# Registers that each change adds, by their RTL names
ECO_REGISTERS_wake_cause := $(foreach bit,0 1 2 3 4,u_decision/last_cause[$(bit)]) \
                            $(foreach bit,606 607 608 609 610,u_stat_xfer/held[$(bit)] u_stat_xfer/dst_data[$(bit)])

# The cell and register counts against the release's synthesis, and the
# registers added and removed. The added ones must be exactly those listed
# above, and none may go.
ECO_COMPARE := $(ECO_SYNTH)/compare

eco-synth: $(ECO_SYNTH)/rca.v
	@test -f $(BUILD)/synth/rca.v || { echo "FAIL: no release synthesis in $(BUILD)/synth (make synth)"; exit 1; }
	@mkdir -p $(ECO_COMPARE)
	@$(call synth_counts,$(BUILD)/synth) > $(ECO_COMPARE)/counts_release.txt
	@$(call synth_counts,$(ECO_SYNTH)) > $(ECO_COMPARE)/counts_$(ECO).txt
	@$(call synth_registers,$(BUILD)/synth) > $(ECO_COMPARE)/registers_release.txt
	@$(call synth_registers,$(ECO_SYNTH)) > $(ECO_COMPARE)/registers_$(ECO).txt
	@LC_ALL=C join -t "$$(printf '\t')" -v 2 $(ECO_COMPARE)/registers_release.txt $(ECO_COMPARE)/registers_$(ECO).txt > $(ECO_COMPARE)/added.txt
	@LC_ALL=C join -t "$$(printf '\t')" -v 1 $(ECO_COMPARE)/registers_release.txt $(ECO_COMPARE)/registers_$(ECO).txt > $(ECO_COMPARE)/removed.txt
	@printf '%-10s %9s %11s %11s\n' "" release $(ECO) difference
	@join $(ECO_COMPARE)/counts_release.txt $(ECO_COMPARE)/counts_$(ECO).txt \
	    | awk '{printf "%-10s %9d %11d %+11d\n", $$1, $$2, $$3, $$3 - $$2}'
	@echo "registers added: $$(wc -l < $(ECO_COMPARE)/added.txt)"
	@sed 's/^/    /' $(ECO_COMPARE)/added.txt
	@echo "registers removed: $$(wc -l < $(ECO_COMPARE)/removed.txt)"
	@sed 's/^/    /' $(ECO_COMPARE)/removed.txt
	@printf '%s\n' $(ECO_REGISTERS_$(ECO)) | LC_ALL=C sort > $(ECO_COMPARE)/expected.txt
	@cut -f 1 $(ECO_COMPARE)/added.txt | diff $(ECO_COMPARE)/expected.txt - > $(ECO_COMPARE)/unexpected.txt \
	    || { echo "FAIL: the added registers differ from ECO_REGISTERS_$(ECO) (< listed, > added):"; \
	         cat $(ECO_COMPARE)/unexpected.txt; exit 1; }
	@test ! -s $(ECO_COMPARE)/removed.txt || { echo "FAIL: the change removes registers"; exit 1; }
	@echo "ECO SYNTH PASS: $(ECO_SYNTH)/rca.v"

# ------------------------------------------------------------------------------
#  Source checks
# ------------------------------------------------------------------------------
# Lock, design and bench of the change's own configuration on the copy.
eco-source-checks: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench -j $(ECO_JOBS) --out $(ECO_DIR)/so-source \
	    > $(ECO_DIR)/so-source.log 2>&1; status=$$?; cat $(ECO_DIR)/so-source.log; test $$status -eq 0
	grep -q '^SIGNOFF \(PASS\|PARTIAL\)' $(ECO_DIR)/so-source.log
	! grep -q '^FAIL' $(ECO_DIR)/so-source.log
