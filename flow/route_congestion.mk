# ==============================================================================
#  route_congestion.mk  Congestion map of the flow's global route
# ==============================================================================

ROUTE_CONGESTION_DB      ?= $(RESULTS)/5_1_grt.odb
ROUTE_CONGESTION_WORK    := $(BUILD)/route_congestion
ROUTE_CONGESTION_PICTURE := doc/figures/$(LEVEL)_route_congestion.png
ROUTE_CONGESTION_LAYERS  := MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk) \
                            MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

.PHONY: route-congestion-picture route-congestion-case

# Usage and capacity of every gcell, written by the router's own session
define route_congestion_data
$(ROUTE_CONGESTION_LAYERS) CONGESTION_DB=$(1) CONGESTION_DATA=$(2) timeout 600 $(DATABASE_TOOL) flow/route_congestion.tcl \
    > $(2:.txt=.log) 2>&1 && grep "^route congestion:" $(2:.txt=.log)
endef

route-congestion-picture: $(ROUTE_CONGESTION_PICTURE)

$(ROUTE_CONGESTION_PICTURE): $(ROUTE_CONGESTION_DB) flow/route_congestion.tcl scripts/route_congestion_picture.py
	rm -rf $(ROUTE_CONGESTION_WORK)/picture
	mkdir -p $(ROUTE_CONGESTION_WORK)/picture doc/figures
	$(call route_congestion_data,$<,$(ROUTE_CONGESTION_WORK)/picture/gcells.txt) \
	    || { tail -5 $(ROUTE_CONGESTION_WORK)/picture/gcells.log; exit 1; }
	$(PYTHON_EXE) scripts/route_congestion_picture.py $(ROUTE_CONGESTION_WORK)/picture/gcells.txt \
	    $(ROUTE_CONGESTION_WORK)/picture/map.png > $(ROUTE_CONGESTION_WORK)/picture/map.log \
	    || { cat $(ROUTE_CONGESTION_WORK)/picture/map.log; exit 1; }
	cat $(ROUTE_CONGESTION_WORK)/picture/map.log
	test -s $(ROUTE_CONGESTION_WORK)/picture/map.png
	cp $(ROUTE_CONGESTION_WORK)/picture/map.png $@

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------
# A missing database must stop the router's session, and a data file cut off
# after 1,000 gcells must stop the picture before it is written.
route-congestion-case: $(ROUTE_CONGESTION_DB)
	rm -rf $(ROUTE_CONGESTION_WORK)/cases
	mkdir -p $(ROUTE_CONGESTION_WORK)/cases
	! { $(call route_congestion_data,$(ROUTE_CONGESTION_WORK)/cases/missing.odb,$(ROUTE_CONGESTION_WORK)/cases/missing.txt); }
	test ! -e $(ROUTE_CONGESTION_WORK)/cases/missing.txt
	$(call route_congestion_data,$<,$(ROUTE_CONGESTION_WORK)/cases/whole.txt)
	awk '/^[0-9]/ && ++count > 1000 { exit } { print }' $(ROUTE_CONGESTION_WORK)/cases/whole.txt > $(ROUTE_CONGESTION_WORK)/cases/truncated.txt
	! $(PYTHON_EXE) scripts/route_congestion_picture.py $(ROUTE_CONGESTION_WORK)/cases/truncated.txt \
	    $(ROUTE_CONGESTION_WORK)/cases/truncated.png > $(ROUTE_CONGESTION_WORK)/cases/truncated.log
	cat $(ROUTE_CONGESTION_WORK)/cases/truncated.log
	grep -q "^ROUTE CONGESTION FAIL: .* ends without its 'end' line after 1000 gcells" $(ROUTE_CONGESTION_WORK)/cases/truncated.log
	test ! -e $(ROUTE_CONGESTION_WORK)/cases/truncated.png
