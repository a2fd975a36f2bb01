# ==============================================================================
#  rca_func.sdc  Functional mode constraints
# ==============================================================================

set rca_core_period   893
set rca_fabric_period 2500

set rca_scan_budget   ""
set rca_scan_hold     0

# Scan enable is held low in functional mode. Broadside capture also happens
# with scan_en low, so this mode times it too.
set_case_analysis 0 [get_ports scan_en]

source constraints/rca_common.tcl
