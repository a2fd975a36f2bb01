# ==============================================================================
#  change.tcl  Trial change that also edits the outline and a pin
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. flow change_trial.tcl]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# The die grows by one row at the top.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]
$block setDieArea $grown
puts "bad change: die top raised by [um $row_height] um"

# ------------------------------------------------------------------------------
#  Pin
# ------------------------------------------------------------------------------
# The supply pin loses one of its shapes, so no signal wire moves.
set pin [lindex [[$block findBTerm VDD] getBPins] 0]
odb::dbBox_destroy [lindex [$pin getBoxes] end]
puts "bad change: one shape of pin VDD removed"
