# ==============================================================================
#  power_recovery.tcl  Threshold recovery on the routed, repaired design
# ==============================================================================
# Sourced at the end of flow/route_repair.tcl where POWER_RECOVERY is 1. The
# timer then holds the extraction of the repaired routes and the flow's
# constraints, as the repair left them. Cells on paths with slack to spare
# take a higher threshold voltage of the same size: the flavours of one size
# share their layout, so no cell moves and no wire changes. The swaps are
# made in batches by slack, and a batch that costs too much is taken back and
# tried in halves. The stage stops the flow if a cell moved, changed size or
# was added.
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Bounds
# ------------------------------------------------------------------------------
# Setup may fall to the routed repair's margin (ROUTED_SETUP_MARGIN, ps), or
# stay where the repair left it if that is lower. Hold, slew and capacitance
# may not get worse.
set ::setup_floor [expr {min([worst_slack -max], $::env(ROUTED_SETUP_MARGIN))}]
set ::hold_floor  [worst_slack -min]
set ::slew_count  [sta::max_slew_violation_count]
set ::cap_count   [sta::max_capacitance_violation_count]
puts [format "power recovery: before, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations; setup floor %.1f ps" \
    [worst_slack -max] $::hold_floor $::slew_count $::cap_count $::setup_floor]

proc timing_holds {} {
    expr {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor
          && [sta::max_slew_violation_count] <= $::slew_count
          && [sta::max_capacitance_violation_count] <= $::cap_count}
}

foreach inst [$block getInsts] {
    dict set recovery_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
}

# ------------------------------------------------------------------------------
#  Candidates
# ------------------------------------------------------------------------------
# Clock network cells and cells held against changes stay as they are.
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
    puts "power recovery: $swapped of [llength $cells] cells [string trimleft $pattern *_] to $flavour"
}
puts [format "power recovery: after, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ------------------------------------------------------------------------------
#  Nothing moved
# ------------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $recovery_before $name] ||
        [dict get $recovery_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [dict size $recovery_before] != [llength [$block getInsts]]} {
    error "power recovery: [llength $moved] cells moved, resized or added ([lrange $moved 0 4])"
}
