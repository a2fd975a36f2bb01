# ==============================================================================
#  handoff_liberty.tcl  Timing model of the routed design at one corner
# ==============================================================================
# HANDOFF_CORNER is SS, TT or FF. HANDOFF_SDC names the functional constraints
# without their driving cells, HANDOFF_SPEF the extracted parasitics.

set corner [string toupper $::env(HANDOFF_CORNER)]
set out    $::env(HANDOFF_DIR)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

read_db $::env(RESULTS_DIR)/6_final.odb
set design [[ord::get_db_block] getName]
set name   ${design}_[string tolower $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $name $out/$name.lib.raw

# ------------------------------------------------------------------------------
#  Area and leakage
# ------------------------------------------------------------------------------
# The model's own area is the sum of the cells. The block takes the L of the
# die, since the north-east quarter is left to the chip.
set block [ord::get_db_block]
set die   [$block getDieArea]
set quarter_area 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set quarter_area [expr {double([$box dx]) * [$box dy]}]
    }
}
if {$quarter_area == 0} { error "no placement blockage in the north-east corner" }
set dbu [$block getDbUnitsPerMicron]
set area [expr {(double([$die dx]) * [$die dy] - $quarter_area) / $dbu / $dbu}]

# Leakage does not depend on activity, so the default activity serves.
with_output_to_variable power { report_power -digits 4 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $power -> leakage]} {
    error "no total line in the power report"
}

# ------------------------------------------------------------------------------
#  Rewrite
# ------------------------------------------------------------------------------
# The tool's header line carries its version, so the banner replaces it and
# the file stays the same from run to run.
set input  [open $out/$name.lib.raw]
set output [open $out/$name.lib w]
puts $output "/* =============================================================================="
puts $output "    $name.lib  Functional-mode timing model of $design at $corner, by make handoff"
puts $output "   ============================================================================== */"
set areas 0
set in_library 0
while {[gets $input line] >= 0} {
    if {[string match "library (*" $line]} { set in_library 1 }
    if {!$in_library} continue
    if {[regexp {^(\s*)area : } $line -> indent]} {
        puts $output [format "%sarea : %.3f;" $indent $area]
        puts $output [format "%scell_leakage_power : %.1f;" $indent [expr {$leakage * 1e12}]]
        incr areas
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $out/$name.lib.raw
if {$areas != 1} { error "$areas area lines in the model, not one" }

# ------------------------------------------------------------------------------
#  Worst arcs
# ------------------------------------------------------------------------------
# For each kind of arc and clock, the largest first entry of any table
# (smallest slews and load) and the largest entry of all.
set kinds {setup_rising hold_rising rising_edge}
set first   [dict create]
set largest [dict create]
set pin ""
set type ""
set related ""
set in_table 0
set input [open $out/$name.lib]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} { set type "" }
    if {[regexp {related_pin : "(\w+)";} $line -> related]} continue
    if {[regexp {timing_type : (\w+);} $line -> type]} continue
    if {[regexp {^\s*(rise|fall)_constraint\(|^\s*cell_(rise|fall)\(} $line]} {
        set in_table [expr {$type in $kinds}]
        set key [list $type $related]
        set entry 0
        continue
    }
    if {!$in_table} continue
    foreach quoted [regexp -all -inline {"[^"]*"} $line] {
        foreach value [split [string trim $quoted {"}] ,] {
            if {$entry == 0 && (![dict exists $first $key] || $value > [lindex [dict get $first $key] 0])} {
                dict set first $key [list $value $pin]
            }
            if {![dict exists $largest $key] || $value > [lindex [dict get $largest $key] 0]} {
                dict set largest $key [list $value $pin]
            }
            incr entry
        }
    }
    if {[string match *\}* $line]} { set in_table 0 }
}
close $input

set summary [open $out/$name.summary w]
puts $summary [format "%-24s %9s  %-20s %9s  %s" "$name arc" "first ps" "pin" "all ps" "pin"]
foreach {kind label} {setup_rising "setup" hold_rising "hold" rising_edge "clock to output"} {
    foreach clock {clk hclk} {
        set key [list $kind $clock]
        if {![dict exists $largest $key]} { error "no $label arc of $clock in the model" }
        puts $summary [format "%-24s %9.2f  %-20s %9.2f  %s" "$label, $clock" {*}[dict get $first $key] {*}[dict get $largest $key]]
    }
}
puts $summary [format "%-24s %9.1f" "area (um2)" $area]
puts $summary [format "%-24s %9.4g" "leakage (W)" $leakage]
close $summary
