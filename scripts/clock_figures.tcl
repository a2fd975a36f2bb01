# ==============================================================================
#  clock_figures.tcl  Skew and insertion delay of the clock trees
# ==============================================================================
# CLOCK_DB names a routed database of the flow, CLOCK_DEF a DEF of one,
# CLOCK_CORNER the corner (slow or fast) and CLOCK_REPORT the file that the
# figures go to. One corner is loaded a session: with both, a latency's early
# figure came from the fast corner and its late one from the slow.

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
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
puts $report "Corner      $corner"
puts $report "Parasitics  $parasitics"
puts $report "Tree cells  $clock_buffers"
close $report

# ------------------------------------------------------------------------------
#  Insertion delay by sink
# ------------------------------------------------------------------------------
# The insertion delay runs from the clock pin of the block to each sink, with
# the early derate on the earliest figure and the late one on the latest.
proc sink_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return "SRAM" }
    if {[string match ICG* [$master getName]]} { return "clock gate" }
    return "register"
}

set report [open $out a]
puts $report [format "\n%-5s %-11s %6s %8s %8s %8s %8s" Clock Sinks Count Earliest Mean Latest Spread]
foreach clock {clk hclk} {
    set sinks [dict create]
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock==1"] {
        if {$clock ni [lmap object [get_property $pin clocks] { get_name $object }]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set kind [sink_kind [$block findInst [get_full_name [$pin instance]]]]
        dict lappend sinks $kind [list $early $late]
    }
    foreach kind {register "clock gate" SRAM} {
        if {![dict exists $sinks $kind]} continue
        set pairs [dict get $sinks $kind]
        set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
        set latest   [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
        set mean     [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 1 }]] / [llength $pairs]}]
        puts $report [format "%-5s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $pairs] \
            $earliest $mean $latest [expr {$latest - $earliest}]]
    }
}
close $report

# ------------------------------------------------------------------------------
#  Skew
# ------------------------------------------------------------------------------
# report_clock_skew fails on its -clocks option here, so it covers every clock.
report_clock_skew -setup -include_internal_latency -digits 1 >> $out
report_clock_skew -hold -include_internal_latency -digits 1 >> $out
puts [exec cat $out]
