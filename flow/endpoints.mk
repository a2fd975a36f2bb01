# ==============================================================================
#  endpoints.mk  Endpoints under timing exceptions, release 1.2 and 1.2.1
# ==============================================================================

ENDPOINTS               := build/endpoints
ENDPOINTS_TABLE         := doc/generated/wake_cause_excepted_endpoints.rst
ENDPOINTS_ASSIGNMENT    := doc/generated/wake_cause_assignment.rst
ENDPOINTS_CASES         := $(ENDPOINTS)/cases

# Sign-off's figures of the two releases (runs/signoff.csv and R15)
ENDPOINTS_BASE_FIGURE   ?= 32430
ENDPOINTS_CHANGE_FIGURE ?= 32480

.PHONY: excepted-endpoints check-excepted-endpoints

# ------------------------------------------------------------------------------
#  Lists of one DEF
# ------------------------------------------------------------------------------
# $(1) DEF, $(2) folder of the lists, one for each mode and corner
define excepted_endpoints
test -f $(1)
rm -rf $(2)
mkdir -p $(2)
pids=""; \
for view in $(ROUTED_VIEWS); do \
    $(ORFS) run $(OPEN_TIMER) NUM_CORES=1 WORK_HOME=$(ENDPOINTS)/orfs RUN_SCRIPT=scripts/excepted_endpoints.tcl \
        RUN_LOG_NAME_STEM=$(notdir $(2))_$$view ENDPOINTS_DEF=$(abspath $(1)) ENDPOINTS_MODE=$${view%_*} \
        ENDPOINTS_CORNER=$${view#*_} ENDPOINTS_OUT=$(abspath $(2))/$$view.txt > $(2)/$$view.log 2>&1 & pids="$$pids $$!"; \
done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
test $$status -eq 0 || { tail -5 $(2)/*.log; exit 1; }
endef

# $(1) folder of the change's lists, $(2) table, $(3) change's figure
define excepted_difference
tclsh scripts/excepted_difference.tcl $(ENDPOINTS)/base $(1) $(ENDPOINTS_ASSIGNMENT) $(2) \
    $(ENDPOINTS_BASE_FIGURE) $(3)
endef

# ------------------------------------------------------------------------------
#  Release 1.2.1
# ------------------------------------------------------------------------------
# Both final DEFs come from make wake-cause. The table is generated and
# committed with this rule.
excepted-endpoints:
	$(call excepted_endpoints,$(FINAL)/rca_final.def,$(ENDPOINTS)/base)
	$(call excepted_endpoints,$(CHANGES)/wake_cause/rca_change.def,$(ENDPOINTS)/change)
	$(call excepted_difference,$(ENDPOINTS)/change,$(ENDPOINTS_TABLE),$(ENDPOINTS_CHANGE_FIGURE))

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------
# The comparison must fail on a figure one above the change's, and on the
# change's DEF without the destination flop of WAKE_CAUSE bit 0.
check-excepted-endpoints:
	mkdir -p $(ENDPOINTS_CASES)
	! $(call excepted_difference,$(ENDPOINTS)/change,$(ENDPOINTS_CASES)/wrong_figure.rst,$$(($(ENDPOINTS_CHANGE_FIGURE) + 1))) \
	    > $(ENDPOINTS_CASES)/wrong_figure.log
	cat $(ENDPOINTS_CASES)/wrong_figure.log
	grep -q "^FAIL: change has $(ENDPOINTS_CHANGE_FIGURE) excepted endpoints, expected $$(($(ENDPOINTS_CHANGE_FIGURE) + 1))" \
	    $(ENDPOINTS_CASES)/wrong_figure.log
	grep -q "^EXCEPTED ENDPOINTS FAIL" $(ENDPOINTS_CASES)/wrong_figure.log
	$(ORFS) run $(OPEN_TIMER) NUM_CORES=1 WORK_HOME=$(ENDPOINTS)/orfs RUN_SCRIPT=tests/cases/flop_removed/make_case.tcl \
	    RUN_LOG_NAME_STEM=flop_removed_case CASE_DEF=$(abspath $(CHANGES)/wake_cause/rca_change.def) \
	    CASE_INSTANCE=spare_5_2_flop4 CASE_OUT=$(abspath $(ENDPOINTS_CASES)/flop_removed.def) \
	    > $(ENDPOINTS_CASES)/flop_removed_case.log 2>&1 || { tail -5 $(ENDPOINTS_CASES)/flop_removed_case.log; exit 1; }
	$(call excepted_endpoints,$(ENDPOINTS_CASES)/flop_removed.def,$(ENDPOINTS_CASES)/flop_removed)
	! $(call excepted_difference,$(ENDPOINTS_CASES)/flop_removed,$(ENDPOINTS_CASES)/flop_removed.rst,$(ENDPOINTS_CHANGE_FIGURE)) \
	    > $(ENDPOINTS_CASES)/flop_removed.log
	cat $(ENDPOINTS_CASES)/flop_removed.log
	grep -q "^FAIL: change has [0-9]* excepted endpoints, expected $(ENDPOINTS_CHANGE_FIGURE)" $(ENDPOINTS_CASES)/flop_removed.log
	grep -q "^EXCEPTED ENDPOINTS FAIL" $(ENDPOINTS_CASES)/flop_removed.log
