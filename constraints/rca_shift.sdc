# ==============================================================================
#  rca_shift.sdc  Scan shift mode constraints
# ==============================================================================

set rca_core_period   10000
set rca_fabric_period 10000
set rca_scan_budget   4000
set rca_scan_hold     1

source constraints/rca_common.tcl

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
# scan_en reaches the flops and clock gates of both domains.
set_input_delay {*}$core_edge   -min 0    [get_ports scan_en]
set_input_delay {*}$core_edge   -max 4000 [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0    [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_edge -max 4000 [get_ports scan_en] -add_delay
