# ==============================================================================
#  rca_flow.sdc  Layout constraints of both modes at the functional clocks
# ==============================================================================

set rca_core_period   893
set rca_fabric_period 2500
set rca_scan_budget   ""
set rca_scan_hold     1

source constraints/rca_common.tcl

# ------------------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------------------
# The layout leaves scan_en free, so that the paths of shift mode get hold
# repair at the functional clocks. Sign-off holds it at 0 in func and times
# it in shift.
set_input_delay {*}$core_edge   -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge   -max 0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0 [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_edge -max 0 [get_ports scan_en] -add_delay
