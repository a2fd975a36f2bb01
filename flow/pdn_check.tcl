# ==============================================================================
#  pdn_check.tcl  Connectivity of the supply grid
# ==============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}
