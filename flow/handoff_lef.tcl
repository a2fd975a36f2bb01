# ==============================================================================
#  handoff_lef.tcl  LEF abstract of the routed design
# ==============================================================================
# HANDOFF_DIR names the hand-off folder.

read_db $::env(RESULTS_DIR)/6_final.odb
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set design [$block getName]
set die    [$block getDieArea]
set lef    $::env(HANDOFF_DIR)/$design.lef

# Microns as the tool writes them, without trailing zeros
proc um {value} {
    set text [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    regsub {\.?0+$} $text ""
}

proc rect_line {rect} {
    format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { um $value }]
}

# The tool writes the pins. Its obstructions are replaced below.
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
lassign $quarter quarter_x quarter_y die_x die_y

# ------------------------------------------------------------------------------
#  Reach into the quarter
# ------------------------------------------------------------------------------
# Each layer is obstructed over the L and over the band by which the block's
# shapes, or the room that its routing blockages leave, reach into the quarter
# across the south edge (reach_south) and the west edge (reach_west).
set metals {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$box xMax] != $die_x || [$box yMax] != $die_y} continue
    set name [$layer getName]
    lappend metals $name
    dict set reach_south $name [expr {[$box yMin] - $quarter_y}]
    dict set reach_west  $name [expr {[$box xMin] - $quarter_x}]
}
set metals [lsort -dictionary $metals]
if {$metals ne {M1 M2 M3 M4 M5 M6 M7}} {
    error "routing blockages of the quarter on {$metals}, not on M1 to M7"
}

# Shapes of the L near the quarter's edges, kept for the check of the openings
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set nearby {}

# Cuts are left to the metal obstructions above and below them.
proc add_shape {layer net x0 y0 x1 y1} {
    global quarter_x quarter_y die_x die_y margin nearby reach_south reach_west metals implants tech
    if {$x1 <= $quarter_x - $margin || $y1 <= $quarter_y - $margin} return
    if {$layer ni $metals && $layer ni $implants} {
        if {[[$tech findLayer $layer] getType] eq "ROUTING" && $x1 > $quarter_x && $y1 > $quarter_y} {
            error "$net has a shape on $layer in the quarter"
        }
        return
    }
    lappend nearby [list $layer $net $x0 $y0 $x1 $y1]
    if {$x1 <= $quarter_x || $y1 <= $quarter_y} return
    set south [expr {min($y1, $die_y) - $quarter_y}]
    set west  [expr {min($x1, $die_x) - $quarter_x}]
    if {$south <= [dict get $reach_south $layer] || $west <= [dict get $reach_west $layer]} return
    if {$south <= $west} {
        dict set reach_south $layer $south
    } else {
        dict set reach_west $layer $west
    }
}

# Implant layers as the tool obstructs them over the die
set implants {}
set input [open $lef.raw]
set layer ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$layer ne "" && $layer ni $metals && [regexp {^\s*RECT\s} $line]} { lappend implants $layer }
}
close $input
set implants [lsort -unique $implants]
foreach layer $implants {
    if {[[$tech findLayer $layer] getType] ne "IMPLANT"} { error "$layer is obstructed but is not an implant layer" }
    dict set reach_south $layer 0
    dict set reach_west  $layer 0
}

# Special wires and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach box [$sbox getViaBoxes] {
                    add_shape [[$box getTechLayer] getName] [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            } else {
                add_shape [[$sbox getTechLayer] getName] [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# Signal wires and their vias
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    if {[$bbox xMax] <= $quarter_x - $margin || [$bbox yMax] <= $quarter_y - $margin} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                add_shape [[$box getTechLayer] getName] [$net getName] \
                    [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                    [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
            }
        } else {
            add_shape [[$shape getTechLayer] getName] [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# Instances: their outline on the implant layers, pins and obstructions on metal
proc placed {inst box} {
    set outline [$inst getBBox]
    set master  [$inst getMaster]
    set width   [$master getWidth]
    set height  [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0   { set rect [list $x0 $y0 $x1 $y1] }
        MX   { set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY   { set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        default { error "[$inst getName] has orientation [$inst getOrient]" }
    }
    lassign $rect x0 y0 x1 y1
    list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]
}

foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if {[$outline xMax] <= $quarter_x - $margin || [$outline yMax] <= $quarter_y - $margin} continue
    foreach layer $implants {
        add_shape $layer [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set owner [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                add_shape [[$box getTechLayer] getName] $owner {*}[placed $inst $box]
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        add_shape [[$box getTechLayer] getName] [$inst getName] {*}[placed $inst $box]
    }
}

# The cells' front-end shapes, which the database does not hold, pass the row
# edge by up to half a gate cut (0.022 um), so the implant obstructions take
# the band of M1, which holds the row's rail.
foreach layer $implants {
    dict set reach_south $layer [expr {max([dict get $reach_south $layer], [dict get $reach_south M1])}]
    dict set reach_west  $layer [expr {max([dict get $reach_west $layer], [dict get $reach_west M1])}]
}

# ------------------------------------------------------------------------------
#  Pin openings
# ------------------------------------------------------------------------------
# A pin on the quarter's west or south edge is cut out of its layer's
# obstruction, with the layer's spacing on both sides, up to one routing pitch
# in front of the pin or the far side of the band, whichever is deeper.
set openings {}
set edge_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name  [$layer getName]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set spacing [$layer getSpacing]
            set pitch   [$layer getPitch]
            if {$x1 == $quarter_x && $y0 >= $quarter_y} {
                set front [expr {max($x1 + $pitch, $quarter_x + [dict get $reach_west $name])}]
                lappend openings [list $name [$bterm getName] $x0 [expr {$y0 - $spacing}] $front [expr {$y1 + $spacing}]]
            } elseif {$y1 == $quarter_y && $x0 >= $quarter_x} {
                set front [expr {max($y1 + $pitch, $quarter_y + [dict get $reach_south $name])}]
                lappend openings [list $name [$bterm getName] [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $front]
            } else {
                continue
            }
            lappend edge_pins [$bterm getName]
        }
    }
}

set store_pins {store_wr_valid store_ready}
foreach bit [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {store_wr_*\[*\]}] {
    lappend store_pins $bit
}
if {[lsort $edge_pins] ne [lsort $store_pins]} {
    error "the pins on the quarter's edges are not the store write pins"
}

# The obstructions of a layer with openings are given that layer's minimum
# width as their rule width, since a router would otherwise keep the wide-metal
# spacing from them and find no legal access in an opening. No shape of
# another net may therefore lie in an opening, nor a wider shape within its
# own spacing of one.
foreach opening $openings {
    lassign $opening layer pin x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    foreach item $nearby {
        lassign $item shape_layer net sx0 sy0 sx1 sy1
        if {$shape_layer ne $layer || $net eq $pin} continue
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            error "$net lies in the opening of $pin on $layer"
        }
        set width [expr {min($sx1 - $sx0, $sy1 - $sy0)}]
        if {$width <= [$tech_layer getWidth]} continue
        set spacing [$tech_layer getSpacing $width]
        if {$sx0 < $x1 + $spacing && $sx1 > $x0 - $spacing && $sy0 < $y1 + $spacing && $sy1 > $y0 - $spacing} {
            error "$net, [um $width] um wide, lies within [um $spacing] um of the opening of $pin on $layer"
        }
    }
}

# ------------------------------------------------------------------------------
#  Obstructions
# ------------------------------------------------------------------------------
# rect minus cut, as up to four rectangles
proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set my0 [expr {max($y0, $cy0)}]
    set my1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $my0 $cx0 $my1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $my0 $x1 $my1] }
    return $pieces
}

set obstructions [dict create]
foreach layer [concat $implants $metals] {
    set top   [expr {$quarter_y + [dict get $reach_south $layer]}]
    set right [expr {$quarter_x + [dict get $reach_west $layer]}]
    set rects [list [list [$die xMin] [$die yMin] $die_x $top] [list [$die xMin] $top $right $die_y]]
    foreach opening $openings {
        if {[lindex $opening 0] ne $layer} continue
        set rects [concat {*}[lmap rect $rects { subtract $rect [lrange $opening 2 5] }]]
    }
    dict set obstructions $layer $rects
    puts [format "%-6s reach %5s um south, %5s um west, %3d openings" $layer \
        [um [dict get $reach_south $layer]] [um [dict get $reach_west $layer]] \
        [llength [lsearch -all -index 0 $openings $layer]]]
}

# ------------------------------------------------------------------------------
#  Rewrite
# ------------------------------------------------------------------------------
# The tool's header line carries its version, so the banner replaces it and
# the file stays the same from run to run.
set outline [lmap value [list [$die xMin] [$die yMin] $die_x [$die yMin] $die_x $quarter_y \
                             $quarter_x $quarter_y $quarter_x $die_y [$die xMin] $die_y] { um $value }]

set input  [open $lef.raw]
set output [open $lef w]
puts $output "# =============================================================================="
puts $output "#  $design.lef  Abstract of $design, written by make handoff"
puts $output "# =============================================================================="
set in_obs 0
set written 0
while {[gets $input line] >= 0} {
    if {[string match "# *" $line]} continue
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        puts $output $line
        puts $output "    LAYER OVERLAP ;"
        puts $output "     POLYGON  $outline ;"
        dict for {layer rects} $obstructions {
            if {[lsearch -index 0 $openings $layer] >= 0} {
                puts $output "    LAYER $layer DESIGNRULEWIDTH [um [[$tech findLayer $layer] getWidth]] ;"
            } else {
                puts $output "    LAYER $layer ;"
            }
            foreach rect $rects { puts $output [rect_line $rect] }
        }
        set written 1
        continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs} continue
    puts $output $line
}
close $input
close $output
file delete $lef.raw

if {!$written} { error "no OBS section in the tool's abstract" }
