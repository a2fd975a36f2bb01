# ==============================================================================
#  export.tcl  Placed views, stopped by the placement checks
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
set block [ord::get_db_block]
set out   $::env(EXPORT_DIR)
set failures {}

# The project's own SDC, not the flow's copy, so that every name is looked up.
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] place_checks.tcl]

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
write_def $out/$::env(DESIGN_NAME)_placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/$::env(DESIGN_NAME)_placed.v

# The equivalence copy has no scan outputs, which only the netlist drives.
# Their nets are held for the port buffers, and are let go first.
foreach bit [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] scan_out*] {
    [[$block findBTerm $bit] getNet] setDoNotTouch 0
    odb::dbBTerm_destroy [$block findBTerm $bit]
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/$::env(DESIGN_NAME)_equiv.v

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
close [open $out/checks.passed w]
