# ==============================================================================
#  handoff_lef.tcl  LEF abstract of the routed design
# ==============================================================================
# HANDOFF_DIR names the hand-off folder.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set lef   $::env(HANDOFF_DIR)/rca.lef

# Microns as the tool writes them, without trailing zeros
proc um {value} {
    set text [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    regsub {\.?0+$} $text ""
}

# Every layer that the block uses is closed over the whole die, pins aside.
write_abstract_lef -bloat_occupied_layers $lef.raw

# ------------------------------------------------------------------------------
#  North-east quarter
# ------------------------------------------------------------------------------
# The quarter is the hard placement blockage in the die's north-east corner.
set quarter {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set quarter [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$quarter eq ""} { error "no placement blockage in the north-east corner" }
lassign $quarter quarter_x quarter_y

# The die rectangle of each metal layer is restated as the two arms of the L
# and the quarter, so that the quarter stands as an obstruction of its own.
set die_rect [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]]
set obstruction_rects [list \
    [list [$die xMin] [$die yMin] [$die xMax] $quarter_y] \
    [list [$die xMin] $quarter_y $quarter_x [$die yMax]] \
    $quarter]
set metals {M1 M2 M3 M4 M5 M6 M7}

# ------------------------------------------------------------------------------
#  Rewrite
# ------------------------------------------------------------------------------
# The tool's header line carries its version, so the banner replaces it and
# the file stays the same from run to run.
set input  [open $lef.raw]
set output [open $lef w]
puts $output "# =============================================================================="
puts $output "#  rca.lef  Abstract of rca, written by make handoff"
puts $output "# =============================================================================="
set layer ""
set in_obs 0
set restated {}
while {[gets $input line] >= 0} {
    if {[string match "# *" $line]} continue
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} { set layer $name }
    if {$in_obs && $layer in $metals && [string trim $line] eq $die_rect} {
        foreach rect $obstruction_rects {
            puts $output [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { um $value }]]
        }
        lappend restated $layer
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $lef.raw

if {[lsort $restated] ne $metals} {
    error "die obstruction found on [lsort $restated], not on every one of $metals"
}
