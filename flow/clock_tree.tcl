# ==============================================================================
#  clock_tree.tcl  SRAM clocks, constraints and repair after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------
foreach entry $::sram_clock_pins {
    lassign $entry pin flops
    set box [[$pin getInst] getBBox]
    set best ""
    foreach flop $flops {
        set place [$flop getBBox]
        set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - ([$box yMin] + [$box yMax]) / 2)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    $pin connect [[$best findITerm CLK] getNet]
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
