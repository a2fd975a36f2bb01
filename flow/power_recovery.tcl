# ==============================================================================
#  power_recovery.tcl  Threshold recovery on the routed design
# ==============================================================================

# Cells on paths with slack to spare take a higher threshold voltage of the
# same size. The flavours of one size share their layout, so the routing
# stays as it is. The repair command's own power recovery changed no cell
# on this database, so the swaps are made here, in batches by slack, and a
# batch that costs too much is taken back and tried in halves.
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Parasitics of the routed wires
# ------------------------------------------------------------------------------
# Timing sees the extraction only once it is read back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_recovery.spef
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
#  Bounds
# ------------------------------------------------------------------------------
# The swaps never lower the worst setup slack, because sign-off read a few
# ps less than the flow's extraction once many paths had been slowed to one
# floor. Hold, slew and capacitance may not get worse either.
set ::setup_floor [worst_slack -max]
set ::hold_floor  [worst_slack -min]
set ::slew_count  [sta::max_slew_violation_count]
set ::cap_count   [sta::max_capacitance_violation_count]
utl::info FLW 964 [format "before recovery: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [worst_slack -max] $::hold_floor $::slew_count $::cap_count]

proc timing_holds {} {
    expr {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor
          && [sta::max_slew_violation_count] <= $::slew_count
          && [sta::max_capacitance_violation_count] <= $::cap_count}
}

# ------------------------------------------------------------------------------
#  Candidates
# ------------------------------------------------------------------------------
# Clock network cells and held cells stay as they are.
proc twin {master flavour} {
    regsub {_(SL|L|R)$} $master _$flavour name
    get_lib_cells -quiet */$name
}

proc try_swaps {cells flavour} {
    set done {}
    foreach cell $cells {
        set old [get_property $cell ref_name]
        replace_cell $cell [twin $old $flavour]
        lappend done [list $cell $old]
    }
    if {[timing_holds]} { return [llength $cells] }
    foreach entry [lreverse $done] {
        lassign $entry cell old
        replace_cell $cell [get_lib_cells */$old]
    }
    if {[llength $cells] <= 4} { return 0 }
    set half [expr {[llength $cells] / 2}]
    expr {[try_swaps [lrange $cells 0 $half-1] $flavour] + [try_swaps [lrange $cells $half end] $flavour]}
}

proc candidates {pattern flavour} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {[llength [twin [get_property $cell ref_name] $flavour]] == 0} continue
        set slack ""
        set clocked 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
            set pin_slack [get_property $pin slack_max]
            if {![string is double -strict $pin_slack]} continue
            if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$clocked || $slack eq "" || $slack <= $::setup_floor} continue
        lappend found [list $cell $slack]
    }
    lmap entry [lsort -real -decreasing -index 1 $found] { lindex $entry 0 }
}

# ------------------------------------------------------------------------------
#  Swaps
# ------------------------------------------------------------------------------
# SLVT and LVT cells go to RVT where the paths allow it, then the SLVT cells
# that are left go to LVT.
foreach {pattern flavour} {*_SL R *_L R *_SL L} {
    set cells [candidates $pattern $flavour]
    set swapped 0
    for {set first 0} {$first < [llength $cells]} {incr first 256} {
        incr swapped [try_swaps [lrange $cells $first [expr {$first + 255}]] $flavour]
    }
    utl::info FLW 965 "$swapped of [llength $cells] cells [string trimleft $pattern *_] to $flavour"
}
utl::info FLW 966 [format "after recovery: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
