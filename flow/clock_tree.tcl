# ==============================================================================
#  clock_tree.tcl  Constraints and repair after the tree
# ==============================================================================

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
