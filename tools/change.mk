# ==============================================================================
#  change.mk  Layout tool hook of the metal-only change stage
# ==============================================================================

# Count of opens, dead ends and rings after the change is routed
CHANGE_WIRING = tools/change_wiring.tcl
