# ==============================================================================
#  change_trial.tcl  Spare buffer into a net with slack
# ==============================================================================

# The trial has no function: one free spare buffer goes between the driver
# and the only load of a nearby data net. Setup and hold slack must stand
# at four and two times the routed repair margins (ps), so that the buffer
# and its detour cannot bring the net near them.
set reach     [expr {20 * $dbu}]
set min_setup [expr {4.0 * $::env(ROUTED_SETUP_MARGIN)}]
set min_hold  [expr {2.0 * $::env(ROUTED_HOLD_MARGIN)}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
#  Free spare buffers
# ------------------------------------------------------------------------------
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_*_buf* [$inst getName]] || [[$inst findITerm Y] getNet] ne "NULL"} continue
    lappend spares [list $inst [centre $inst]]
}
if {![llength $spares]} { utl::error FLW 975 "no free spare buffer" }

# ------------------------------------------------------------------------------
#  Nets within reach
# ------------------------------------------------------------------------------
# Clock, scan and tie nets are left alone, as are macros, ports and spares.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set sink ""
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set sink $iterm }
    }
    if {$driver eq "" || $sink eq ""} continue
    set usable 1
    foreach iterm [list $driver $sink] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} { set usable 0 }
    }
    set pin [$sink getMTerm]
    if {!$usable || [$pin getSigType] eq "CLOCK" || [$pin getName] in {SE SI}} continue

    set driver_at [centre [$driver getInst]]
    set sink_at   [centre [$sink getInst]]
    foreach spare $spares {
        lassign $spare inst at
        set far [expr {max([distance $at $driver_at], [distance $at $sink_at])}]
        if {$far <= $reach} { lappend candidates [list $far $net $driver $sink $inst] }
    }
}
utl::info FLW 976 "[llength $candidates] pairs of a net and a free spare buffer within [um $reach] um of both its cells, [llength $spares] free spare buffers"

# ------------------------------------------------------------------------------
#  Choice by slack
# ------------------------------------------------------------------------------
set chosen ""
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate far net driver sink spare
    set pin   [sta::find_pin [$sink getName]]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup >= $min_setup && $hold >= $min_hold} {
        set chosen $candidate
        break
    }
}
if {$chosen eq ""} { utl::error FLW 977 "no net within reach has $min_setup ps of setup and $min_hold ps of hold slack" }
lassign $chosen far net driver sink spare
utl::info FLW 978 [format "%s goes into %s, from %s (%s um) to %s (%s um), setup slack %.1f ps, hold slack %.1f ps" \
    [$spare getName] [$net getName] [$driver getName] [um [distance [centre $spare] [centre [$driver getInst]]]] \
    [$sink getName] [um [distance [centre $spare] [centre [$sink getInst]]]] $setup $hold]

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------
set output [change_net [$spare getName]_y]
change_connect [$sink getInst] [[$sink getMTerm] getName] $output
change_connect $spare A $net
change_connect $spare Y $output
