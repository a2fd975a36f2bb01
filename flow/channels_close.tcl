# ==============================================================================
#  channels_close.tcl  Places closed to detailed placement
# ==============================================================================
# Two kinds of place are closed by hard blockages over their rows, between
# the rows' fixed end cells, before detailed placement, which moves out what
# global placement left there.
#
# The channels between the facing banks of the store are soft blockages in
# global placement (flow/regions.tcl), which still left 35 estimator cells in
# them, and legalization then put 139 there. Their wires crossed the store at
# bank 1's pin edge and overflowed global routing there by one track.
# flow/channels_open.tcl makes these soft again for the repair buffers of the
# banks' own pins.
#
# The top of the strip east of the store is the point of the L farthest from
# the chip's M8 lines and has no VDD strap of its own on M7 (the next lies
# over bank 3). The tree builder put a BUFx12f and eight BUFx8 leaves of the
# store write registers' clock there, and static drop on VDD reached 2.017 %
# (route_run25). EAST_STRIP_TOP_KEEPOUT um of the strip's top rows stay
# closed through the clock tree and repair, so those cells and their clock
# buffers stand nearer the feed points.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc close_rows {x0 y0 x1 y1 what} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set left  $x0
    set right $x1
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
        if {[$cell xMin] + [$cell xMax] < $x0 + $x1} {
            set left [expr {max($left, [$cell xMax])}]
        } else {
            set right [expr {min($right, [$cell xMin])}]
        }
    }
    if {$right - $left < 5 * $dbu} {
        utl::error FLW 937 [format "fixed cells leave only %.2f um of %s at x = %.2f um" \
            [expr {double($right - $left) / $dbu}] $what [expr {double($x0) / $dbu}]]
    }
    odb::dbBlockage_create $block $left $y0 $right $y1
    utl::info FLW 938 [format "%s closed to detailed placement: %.3f to %.3f um, y %.3f to %.3f um" $what \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ------------------------------------------------------------------------------
#  Store pin channels
# ------------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [$inst getBBox] }
}
set closed 0
foreach channel [$block getBlockages] {
    if {![$channel isSoft]} continue
    set box [$channel getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    # A channel is the soft blockage between two store banks.
    set sides 0
    foreach bank $banks {
        if {[$bank yMin] == $y0 && [$bank yMax] == $y1 && ([$bank xMax] == $x0 || [$bank xMin] == $x1)} { incr sides }
    }
    if {$sides != 2} continue
    close_rows $x0 $y0 $x1 $y1 "store pin channel"
    incr closed
}
if {$closed != 2} { utl::error FLW 937 "expected two store pin channels, closed $closed" }

# ------------------------------------------------------------------------------
#  Top of the east strip
# ------------------------------------------------------------------------------
set east 0
foreach bank $banks { set east [expr {max($east, [$bank xMax])}] }
set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set core_y1 [[$block getCoreArea] yMax]
set keepout [expr {round($::env(EAST_STRIP_TOP_KEEPOUT) * $dbu)}]
if {$east == 0 || $east >= $notch_x} { utl::error FLW 937 "no strip between the store and the quarter" }
close_rows $east [expr {$core_y1 - $keepout}] $notch_x $core_y1 "top of the east strip"
