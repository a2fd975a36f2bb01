# ==============================================================================
#  clock_figures.tcl  Skew and insertion delay of the clock trees
# ==============================================================================
# CLOCK_DB names a routed database of the flow, CLOCK_DEF a DEF of one, and
# CLOCK_REPORT the file that the figures go to.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CLOCK_DEF)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $::env(CLOCK_DEF)
} elseif {[info exists ::env(CLOCK_DB)]} {
    read_db $::env(CLOCK_DB)
} else {
    read_db $::env(RESULTS_DIR)/5_route.odb
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set out [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$::env(REPORTS_DIR)/clock_figures.txt"}]

# A database without wires gets placement estimates, and says so.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # The extraction reaches timing only through a SPEF.
    set spef [file rootname $out].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routing"
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match "clkbuf*" [$inst getName]] || [string match "CLKBUF*" [[$inst getMaster] getName]]} {
        incr clock_buffers
    }
}

set report [open $out w]
puts $report "Design      [$block getName]"
puts $report "Parasitics  $parasitics"
puts $report "Tree cells  $clock_buffers"
close $report

# Latency is the insertion delay from the clock port to each register.
foreach clock {clk hclk} {
    set registers [llength [all_registers -clock [get_clocks $clock] -edge_triggered -cells]]
    set report [open $out a]
    puts $report "\n$clock, $registers registers"
    close $report
    report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 1 >> $out
}

# report_clock_skew fails on its -clocks option here, so it covers every clock.
report_clock_skew -setup -include_internal_latency -digits 1 >> $out
report_clock_skew -hold -include_internal_latency -digits 1 >> $out
puts [exec cat $out]
