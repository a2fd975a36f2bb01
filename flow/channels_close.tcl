# ==============================================================================
#  channels_close.tcl  Store pin channels closed to detailed placement
# ==============================================================================
# The channels between the facing banks of the store are soft blockages in
# global placement (flow/regions.tcl), which still left 35 estimator cells in
# them, and legalization then put 139 there. Their wires crossed the store at
# bank 1's pin edge and overflowed global routing there by one track. A hard
# blockage over each channel's rows, between the rows' fixed end cells, moves
# them out in detailed placement. flow/channels_open.tcl makes it soft again
# for the repair buffers of the banks' own pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set bank [$inst getBBox]
        if {[$bank yMin] == $y0 && [$bank yMax] == $y1 && ([$bank xMax] == $x0 || [$bank xMin] == $x1)} { incr sides }
    }
    if {$sides != 2} continue

    # The rows' fixed end cells stand at both sides of the channel.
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
        utl::error FLW 937 [format "fixed cells leave only %.2f um of the channel at x = %.2f um" \
            [expr {double($right - $left) / $dbu}] [expr {double($x0) / $dbu}]]
    }
    odb::dbBlockage_create $block $left $y0 $right $y1
    utl::info FLW 938 [format "store pin channel closed to detailed placement: %.3f to %.3f um, y %.3f to %.3f um" \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    incr closed
}
if {$closed != 2} { utl::error FLW 937 "expected two store pin channels, closed $closed" }
