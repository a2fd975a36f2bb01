# ==============================================================================
#  clock_tree.tcl  SRAM clocks, constraints and repair after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, a copy of the leaf
# buffer of the nearest flop that shared its net, on that buffer's input. The
# SRAM then sees the leaves' latency, and no leaf net takes on its load.
set block [ord::get_db_block]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry pin flops
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach flop $flops {
        set place [$flop getBBox]
        set distance [expr {abs([$place xMin] - $pin_x) + abs([$place yMin] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        utl::error FLW 941 "[[$pin getInst] getName]: the leaf net [$leaf getName] has no tree buffer"
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set macro_box [[$pin getInst] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    $buffer setLocation [expr {$side < 0 ? [$macro_box xMin] - $gap - [[$buffer getMaster] getWidth] : [$macro_box xMax] + $gap}] $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# From the tree on, scan_en is timed for hold only. With setup, its arrival
# against hclk met the clk registers under the 893 ps crossing bound, and
# setup repair rebuffered its tree up to 16 levels deep. Sign-off times it in
# shift at 10 ns and holds it low in func.
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
