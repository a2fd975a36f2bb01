# ==============================================================================
#  defects.tcl  Placed design with a fault of each kind
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc tests/cases/place_defects/defects.sdc
set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
#  Faults
# ------------------------------------------------------------------------------
# A store bank moved into the north-east quarter
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [$master getWidth]}] [expr {[$die yMax] - [$master getHeight]}]
    $inst setPlacementStatus FIRM
    break
}

# A flop's supply pin off its net
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm VDD] disconnect
    break
}

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
set failures {}
source flow/place_checks.tcl
foreach failure $failures { puts "FAIL: $failure" }
