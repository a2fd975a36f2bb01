# ==============================================================================
#  export.tcl  Placed views and the checks that stop the flow
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(EXPORT_DIR)
set failures {}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The project's own SDC, not the flow's copy, so that every name is looked up.
read_sdc $::env(FLOW_SDC_FILE)

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {unconstrained endpoints} $setup_report]} {
    lappend failures "unconstrained endpoints"
    puts $setup_report
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set die   [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site  [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend failures "$name reaches into the north-east quarter" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
    if {([$box xMin] - [[$block getCoreArea] xMin]) % [$site getWidth]} { lappend failures "$name is off the site grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_supplies] <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supplies} { lappend failures "$open_supplies unconnected supply pins" }

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
write_def $out/rca_placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/rca_placed.v

# The equivalence copy has no scan outputs, which only the netlist drives.
foreach bit [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] scan_out*] {
    odb::dbBTerm_destroy [$block findBTerm $bit]
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/rca_equiv.v

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
close [open $out/checks.passed w]
