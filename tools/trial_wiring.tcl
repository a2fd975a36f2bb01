# ==============================================================================
#  trial_wiring.tcl  Open count of the layout tool
# ==============================================================================
proc trial_wiring_faults {} {
    check_wiring -verbose
}
