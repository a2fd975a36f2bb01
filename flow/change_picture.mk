# ==============================================================================
#  change_picture.mk  Picture of the WAKE_CAUSE change
# ==============================================================================

CHANGE_PICTURE         := doc/figures/rca_wake_cause_change.png
CHANGE_PICTURE_REGION  := doc/figures/rca_wake_cause_change_region.png
CHANGE_PICTURE_DEF     := $(CHANGES)/wake_cause/rca_change.def
CHANGE_PICTURE_NETS    := $(CHANGES)/wake_cause/touched_nets.txt
CHANGE_PICTURE_SPARES  := doc/generated/wake_cause_assignment.rst
CHANGE_PICTURE_WORK    := build/picture-change

.PHONY: change-picture check-change-picture

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
# $(1) touched nets, $(2) assignment table, $(3) folder of the images. The
# script stops before it saves an image unless it finds the 180 touched nets
# and the 15 flops, 52 gates and 18 repeaters of run record R15 in the layout.
# A GUI session exits with 0 whatever the script gives to exit, so its log
# and images are judged instead.
define change_picture
QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(CHANGE_PICTURE_DEF) \
    PICTURE_NETS=$(1) PICTURE_NET_COUNT=180 PICTURE_SPARES=$(2) PICTURE_SPARE_COUNTS="15 52 18" \
    PICTURE_TITLE="release 1.2.1, run wc3, final DEF $$(sha256sum $(CHANGE_PICTURE_DEF) | cut -c1-8)" PICTURE_RULE="make change-picture" \
    PICTURE_DIR=$(3) PICTURE_WIDTH=1200 timeout 300 openroad -gui -no_splash flow/change_picture.tcl \
    > $(3)/picture.log 2>&1
endef

change-picture: $(CHANGE_PICTURE)

$(CHANGE_PICTURE): $(CHANGE_PICTURE_DEF) $(CHANGE_PICTURE_NETS) $(CHANGE_PICTURE_SPARES) flow/change_picture.tcl
	rm -rf $(CHANGE_PICTURE_WORK)/wake_cause
	mkdir -p $(CHANGE_PICTURE_WORK)/wake_cause
	$(call change_picture,$(CHANGE_PICTURE_NETS),$(CHANGE_PICTURE_SPARES),$(CHANGE_PICTURE_WORK)/wake_cause) \
	    || { tail -5 $(CHANGE_PICTURE_WORK)/wake_cause/picture.log; exit 1; }
	! grep "^CHANGE PICTURE FAIL" $(CHANGE_PICTURE_WORK)/wake_cause/picture.log
	grep "^change picture:" $(CHANGE_PICTURE_WORK)/wake_cause/picture.log
	test -s $(CHANGE_PICTURE_WORK)/wake_cause/whole.png
	test -s $(CHANGE_PICTURE_WORK)/wake_cause/region.png
	mkdir -p doc/figures
	cp $(CHANGE_PICTURE_WORK)/wake_cause/region.png $(CHANGE_PICTURE_REGION)
	cp $(CHANGE_PICTURE_WORK)/wake_cause/whole.png $@

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------
# An empty list of touched nets, and the table without its last spare, must
# each stop the script before it saves an image.
check-change-picture: $(CHANGE_PICTURE_DEF) $(CHANGE_PICTURE_NETS) $(CHANGE_PICTURE_SPARES)
	rm -rf $(CHANGE_PICTURE_WORK)/cases
	mkdir -p $(CHANGE_PICTURE_WORK)/cases/no_nets $(CHANGE_PICTURE_WORK)/cases/one_spare_less
	: > $(CHANGE_PICTURE_WORK)/cases/no_nets.txt
	awk 'NR == FNR { if (/  spare_/) last = FNR; next } FNR != last' $(CHANGE_PICTURE_SPARES) $(CHANGE_PICTURE_SPARES) \
	    > $(CHANGE_PICTURE_WORK)/cases/one_spare_less.rst
	$(call change_picture,$(CHANGE_PICTURE_WORK)/cases/no_nets.txt,$(CHANGE_PICTURE_SPARES),$(CHANGE_PICTURE_WORK)/cases/no_nets)
	grep "^CHANGE PICTURE FAIL: 0 touched nets, expected 180" $(CHANGE_PICTURE_WORK)/cases/no_nets/picture.log
	test ! -e $(CHANGE_PICTURE_WORK)/cases/no_nets/whole.png
	$(call change_picture,$(CHANGE_PICTURE_NETS),$(CHANGE_PICTURE_WORK)/cases/one_spare_less.rst,$(CHANGE_PICTURE_WORK)/cases/one_spare_less)
	grep "^CHANGE PICTURE FAIL: used spares" $(CHANGE_PICTURE_WORK)/cases/one_spare_less/picture.log
	test ! -e $(CHANGE_PICTURE_WORK)/cases/one_spare_less/whole.png
