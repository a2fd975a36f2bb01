# ==============================================================================
#  change_wiring.tcl  Open count of the layout tool after a change
# ==============================================================================
proc change_wiring_faults {} {
    check_wiring -verbose
}
