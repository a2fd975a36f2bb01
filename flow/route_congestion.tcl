# ==============================================================================
#  route_congestion.tcl  Global route usage and capacity by gcell
# ==============================================================================

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The router keeps its last route in the database's gcell grid. The usage of
# a gcell on a layer counts the wires of the route and also the tracks that
# the layer adjustments keep back and that blockages cover, so a gcell is full
# at 100 % of its capacity, as the congestion report counts it.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 987 "[$block getName] has no gcell grid: the database holds no global route"
}
set columns [$grid getGridX]
set rows    [$grid getGridY]

set layers {}
set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

# ------------------------------------------------------------------------------
#  Outline, macros and obstructions
# ------------------------------------------------------------------------------
set out [open $::env(CONGESTION_DATA) w]
set die [$block getDieArea]
puts $out "design [$block getName]"
puts $out "dbu    [$block getDbUnitsPerMicron]"
puts $out "die    [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer $layers {
    puts $out "layer  [$layer getName] [string index [$layer getDirection] 0]"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro  [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]"
}
puts $out "columns $columns"
puts $out "rows    $rows"

# ------------------------------------------------------------------------------
#  Gcells
# ------------------------------------------------------------------------------
# One line a gcell: column, row, then capacity and usage of each layer.
set count 0
set used  0
for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set line "$column $row"
        foreach layer $layers {
            set capacity [expr {int([$grid getCapacity $layer $column $row])}]
            set usage    [expr {int([$grid getUsage $layer $column $row])}]
            append line " $capacity $usage"
            incr used $usage
        }
        puts $out $line
        incr count
    }
}
puts $out "end $count"
close $out

if {$used == 0} {
    utl::error FLW 988 "the gcell grid of [$block getName] has no usage: the database holds no global route"
}
puts "route congestion: $count gcells, [llength $layers] layers, written to $::env(CONGESTION_DATA)"
exit
