# ==============================================================================
#  outline.tcl  L outline, frozen or sized from the netlist
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ------------------------------------------------------------------------------
#  Area after the scan swap
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set swap_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        set swap_area [expr {$swap_area + [master_area $twin] - [master_area $master]}]
        incr flop_count
    }
}
set placed_area [expr {$cell_area + $swap_area + $macro_area}]
set l_area      [expr {$placed_area / ($::env(L_UTILIZATION) / 100.0)}]

# ------------------------------------------------------------------------------
#  Box of twice its height
# ------------------------------------------------------------------------------
# The core keeps a margin inside the die; the L is the core box less the part
# of the north-east quarter that lies in it. H is snapped to two rows, so that
# the cut at half height falls on a row edge and the half width on a site.
set margin [expr {$::env(CORE_MARGIN)}]
proc core_l_area {height margin} {
    set width [expr {2.0 * $height}]
    expr {($width - 2*$margin) * ($height - 2*$margin) - ($height - $margin) * ($height/2.0 - $margin)}
}
set low 10.0
set high 2000.0
while {$high - $low > 0.001} {
    set middle [expr {($low + $high) / 2}]
    if {[core_l_area $middle $margin] < $l_area} { set low $middle } else { set high $middle }
}
set step   [expr {2 * 0.27}]
set height [expr {ceil($high / $step) * $step}]

# The outline was frozen at the RTL freeze of release 1.0. A later netlist
# keeps it, whatever its area, so only the utilization moves.
if {[info exists ::env(FROZEN_DIE_HEIGHT)] && $::env(FROZEN_DIE_HEIGHT) ne ""} {
    set height $::env(FROZEN_DIE_HEIGHT)
}
set width  [expr {2 * $height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# ------------------------------------------------------------------------------
#  Record
# ------------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "%-28s %12.1f um2" "cells as synthesized" $cell_area]
puts $report [format "%-28s %12.1f um2 (%d flops)" "scan swap" $swap_area $flop_count]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12.1f %%" "utilization of the L" $::env(L_UTILIZATION)]
puts $report [format "%-28s %12.1f um2" "L needed" $l_area]
puts $report [format "%-28s %12.1f um2" "L of the snapped core" [core_l_area $height $margin]]
puts $report [format "%-28s %12.1f %%" "utilization of that L" [expr {100.0 * $placed_area / [core_l_area $height $margin]}]]
puts $report [format "%-28s %12.3f x %.3f um" "die" $width $height]
close $report
puts "Outline: die $width x $height um, L [format %.0f [core_l_area $height $margin]] um2 for [format %.0f $placed_area] um2"
