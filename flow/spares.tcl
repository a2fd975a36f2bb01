# ==============================================================================
#  spares.tcl  Spare cell groups over the L
# ==============================================================================

# Groups of spare cells stand on a grid over the whole L, after the first
# placement and the scan stitch, so that a later change in metal finds gates,
# multiplexers and flops within about one grid step of any logic. The hook
# is sourced inside a procedure, so its shared state lives in a namespace.
namespace eval spares {
    variable block      [ord::get_db_block]
    variable db         [ord::get_db]
    variable dbu        [$block getDbUnitsPerMicron]
    variable die        [$block getDieArea]
    variable die_x0     [$die xMin]
    variable die_y0     [$die yMin]
    variable die_x1     [$die xMax]
    variable die_y1     [$die yMax]
    variable notch_x    [expr {($die_x0 + $die_x1) / 2}]
    variable notch_y    [expr {($die_y0 + $die_y1) / 2}]
    variable site       [[lindex [$block getRows] 0] getSite]
    variable site_width [$site getWidth]
    variable row_height [$site getHeight]

    proc overlaps {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
    }

    proc inside {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
    }

    proc box_of {object} {
        set box [$object getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # --------------------------------------------------------------------------
    #  Rows
    # --------------------------------------------------------------------------
    # A group stands on rows in full, which keeps it off the quarter and out
    # of the rows' keep-out round every macro.
    variable row_spans
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        lappend row_spans($y0) [list $x0 $x1 [$row getOrient]]
    }

    proc row_orient {x0 x1 y} {
        variable row_spans
        if {![info exists row_spans($y)]} { return "" }
        foreach span $row_spans($y) {
            lassign $span span_x0 span_x1 orient
            if {$x0 >= $span_x0 && $x1 <= $span_x1} { return $orient }
        }
        return ""
    }

    # --------------------------------------------------------------------------
    #  Density
    # --------------------------------------------------------------------------
    # Row area and cell area in bins of 2 um. A group goes only where the rows
    # round it are at most SPARE_DENSITY_LIMIT full, because repair and
    # legalization fill crowded places further and pushed the spares of the
    # store's notch strip, at 76 to 78 %, out of their group into a pin
    # channel.
    variable bin          [expr {2 * $dbu}]
    variable row_area
    variable cell_area
    variable density_limit $::env(SPARE_DENSITY_LIMIT)
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        for {set x [expr {$x0 / $bin * $bin}]} {$x < $x1} {incr x $bin} {
            set key [expr {$x / $bin}],[expr {$y0 / $bin}]
            set overlap [expr {double(min($x1, $x + $bin) - max($x0, $x)) * ($y1 - $y0)}]
            set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) + $overlap : $overlap}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [box_of $inst] x0 y0 x1 y1
        set key [expr {($x0 + $x1) / 2 / $bin}],[expr {($y0 + $y1) / 2 / $bin}]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) + $area : $area}]
    }

    # Fill of the rows within 5 um of a box
    proc density {box} {
        variable bin
        variable dbu
        variable row_area
        variable cell_area
        lassign $box x0 y0 x1 y1
        set margin [expr {5 * $dbu}]
        set rows  0.0
        set cells 0.0
        for {set i [expr {($x0 - $margin) / $bin}]} {$i <= ($x1 + $margin) / $bin} {incr i} {
            for {set j [expr {($y0 - $margin) / $bin}]} {$j <= ($y1 + $margin) / $bin} {incr j} {
                if {[info exists row_area($i,$j)]} { set rows [expr {$rows + $row_area($i,$j)}] }
                if {[info exists cell_area($i,$j)]} { set cells [expr {$cells + $cell_area($i,$j)}] }
            }
        }
        expr {$rows > 0 ? $cells / $rows : 1.0}
    }

    # --------------------------------------------------------------------------
    #  Keep-outs
    # --------------------------------------------------------------------------
    variable keep_outs [list [list "the north-east quarter" $notch_x $notch_y $die_x1 $die_y1]]

    # A macro keeps out as far as the floorplan cut the rows round it.
    variable banks {}
    variable halo  0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        lassign [box_of $macro] mx0 my0 mx1 my1
        set clearance ""
        foreach row [$block getRows] {
            lassign [box_of $row] rx0 ry0 rx1 ry1
            if {$ry0 < $my1 && $my0 < $ry1} {
                set gap [expr {max($mx0 - $rx1, $rx0 - $mx1)}]
            } elseif {$rx0 < $mx1 && $mx0 < $rx1} {
                set gap [expr {max($my0 - $ry1, $ry0 - $my1)}]
            } else {
                continue
            }
            if {$gap >= 0 && ($clearance eq "" || $gap < $clearance)} { set clearance $gap }
        }
        if {$clearance eq ""} { set clearance 0 }
        lappend keep_outs [list "[$macro getName] or its keep-out" [expr {$mx0 - $clearance}] [expr {$my0 - $clearance}] \
            [expr {$mx1 + $clearance}] [expr {$my1 + $clearance}]]
        if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
            lappend banks [box_of $macro]
            set halo $clearance
        }
    }
    if {[llength $banks] != 4} { utl::error FLW 960 "expected four store banks, found [llength $banks]" }

    # The strip under the store carries its read bus and the status word. Each
    # facing pair of banks brings its pins into a channel, whose rows run on
    # past the banks' top edge to the die's and down to the strip.
    set banks    [lsort -integer -index 0 $banks]
    set store_x0 [lindex $banks 0 0]
    set store_x1 [lindex $banks end 2]
    set store_y  [tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 1 }]]
    set strip    [expr {round($::env(STORE_WIRE_STRIP) * $dbu)}]
    lappend keep_outs [list "the strip under the store" [expr {$store_x0 - $halo}] [expr {$store_y - $halo - $strip}] \
        [expr {$store_x1 + $halo}] [expr {$store_y - $halo}]]

    set channel [expr {round($::env(STORE_CHANNEL) * $dbu)}]
    foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
        if {abs([lindex $east 0] - [lindex $west 2] - $channel) > $site_width} continue
        lappend keep_outs [list "a store pin channel" [lindex $west 2] [expr {$store_y - $halo}] [lindex $east 0] $die_y1]
    }

    foreach blockage [$block getBlockages] {
        lappend keep_outs [list "a placement blockage" {*}[box_of $blockage]]
    }

    # A group lies wholly inside one placement region or outside all of them,
    # since detailed placement keeps region members in and others out.
    variable regions {}
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            lappend regions [list $region [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        }
    }

    proc blocked_by {box} {
        variable keep_outs
        variable regions
        foreach keep_out $keep_outs {
            if {[overlaps $box [lrange $keep_out 1 end]]} { return [lindex $keep_out 0] }
        }
        foreach region $regions {
            set region_box [lrange $region 1 end]
            if {[overlaps $box $region_box] && ![inside $box $region_box]} { return "a region edge" }
        }
        return ""
    }

    # --------------------------------------------------------------------------
    #  Grid
    # --------------------------------------------------------------------------
    # The column and row counts are even, so that the quarter's edges fall on
    # grid lines.
    variable pitch   [expr {$::env(SPARE_PITCH) * $dbu}]
    variable columns [expr {max(2, 2 * round(($die_x1 - $die_x0) / $pitch / 2.0))}]
    variable rows    [expr {max(2, 2 * round(($die_y1 - $die_y0) / $pitch / 2.0))}]
    variable step_x  [expr {double($die_x1 - $die_x0) / $columns}]
    variable step_y  [expr {double($die_y1 - $die_y0) / $rows}]
    utl::info FLW 961 [format "spare grid of %d x %d cells of %.2f x %.2f um" $columns $rows \
        [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

    # Counts of base masters (drive kept, threshold dropped) in each grid cell
    # and in the design, and the places of the units that get a second group.
    variable local_masters
    variable design_masters {}
    variable unit_places
    variable dense_units [split $::env(SPARE_DENSE_UNITS)]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} continue
        lassign [box_of $inst] x0 y0 x1 y1
        set x      [expr {($x0 + $x1) / 2}]
        set y      [expr {($y0 + $y1) / 2}]
        set column [expr {min($columns - 1, int(($x - $die_x0) / $step_x))}]
        set row    [expr {min($rows - 1, int(($y - $die_y0) / $step_y))}]
        dict incr local_masters($column,$row) $base
        dict incr design_masters $base
        set name [string map {\\ ""} [$inst getName]]
        foreach unit $dense_units {
            if {[string first "$unit\[" $name] == 0 || [string first "$unit." $name] == 0} {
                lappend unit_places($unit,$column,$row) [list $x $y]
            }
        }
    }

    # --------------------------------------------------------------------------
    #  Group contents
    # --------------------------------------------------------------------------
    # Kind, master family and the drive of each cell. One gate of a kind takes
    # the drive that the logic of its grid cell uses most (synthesis leaves x1
    # and x2 there). The others take xp33 and xp5, which placement repair
    # leaves on most small gates of the placed design, since a change mostly
    # drives a pin or two. The kit has no multiplexer, so AO22x1 serves as
    # one, with a group inverter for its select. The flops are the scan flop
    # that most of the design's flops use.
    variable contents {
        inv  INV   {local xp33 xp67}
        buf  BUF   {local x2}
        nand NAND2 {local xp33}
        nor  NOR2  {local xp33}
        ao   AO21  {x1}
        ao   AO22  {x1}
        oa   OA21  {x2}
        xor  XOR2  {xp5}
        mux  AO22  {x1 x1}
        flop SDFH  {design design design design}
    }
    variable local_drives {INV {x1 x2 x3} BUF {x2 x3 x4} NAND2 {x1 x2} NOR2 {x1 x2} SDFH {x1 x2 x3 x4}}

    proc ranked_drives {counts family allowed} {
        set found {}
        dict for {base count} $counts {
            if {[regexp "^${family}(x\[0-9\]+|xp\[0-9\]+)\$" $base -> drive] && $drive in $allowed} {
                lappend found [list $drive $count]
            }
        }
        lmap entry [lsort -integer -decreasing -index 1 $found] { lindex $entry 0 }
    }

    proc group_masters {column row} {
        variable contents
        variable local_masters
        variable design_masters
        variable local_drives
        variable db
        set counts [expr {[info exists local_masters($column,$row)] ? $local_masters($column,$row) : {}}]
        set masters {}
        foreach {kind family drives} $contents {
            set allowed [expr {[dict exists $local_drives $family] ? [dict get $local_drives $family] : {}}]
            foreach drive $drives {
                if {$drive eq "local"} {
                    set ranked [concat [ranked_drives $counts $family $allowed] [ranked_drives $design_masters $family $allowed]]
                    set drive [lindex $ranked 0]
                } elseif {$drive eq "design"} {
                    set drive [lindex [ranked_drives $design_masters $family $allowed] 0]
                }
                set master [$db findMaster ${family}${drive}_ASAP7_75t_R]
                if {$master eq "NULL"} { utl::error FLW 962 "no master ${family}${drive}_ASAP7_75t_R for $kind" }
                lappend masters [list $kind $master]
            }
        }
        return [group_cells $masters]
    }

    # --------------------------------------------------------------------------
    #  Group outline
    # --------------------------------------------------------------------------
    # The cells of a group, tie cells included, stand side by side in four
    # rows, with a few sites to spare in each.
    variable group_rows 4
    variable tie_fanout $::env(SPARE_TIE_FANOUT)
    variable tie_low    [$db findMaster TIELOx1_ASAP7_75t_R]
    variable tie_high   [$db findMaster TIEHIx1_ASAP7_75t_R]

    # The flops lead, and tie cells of at most tie_fanout loads each follow.
    # One TIEHI more is left unloaded, as the constant one that a change needs
    # on an unused input (an OA21 used as an OR gate).
    proc group_cells {masters} {
        variable tie_fanout
        variable tie_low
        variable tie_high
        set inputs 0
        foreach entry $masters {
            foreach mterm [[lindex $entry 1] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
            }
        }
        set masters [concat [lsearch -all -inline -index 0 $masters flop] [lsearch -all -inline -not -index 0 $masters flop]]
        for {set k 0} {$k < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr k} { lappend masters [list tie $tie_low] }
        lappend masters [list tie $tie_high]
    }

    # Cells fill the rows in turn. The width is the narrowest in sites at
    # which they fit in group_rows rows.
    proc fill_rows {masters width} {
        variable group_rows
        set places {}
        set x 0
        set row 0
        foreach entry $masters {
            set cell_width [[lindex $entry 1] getWidth]
            if {$x + $cell_width > $width} {
                set x 0
                incr row
            }
            if {$row >= $group_rows} { return {} }
            lappend places [list $x $row]
            incr x $cell_width
        }
        return $places
    }

    proc group_width {masters} {
        variable site_width
        variable group_rows
        set total 0
        foreach entry $masters { incr total [[lindex $entry 1] getWidth] }
        set width [expr {($total / $group_rows + $site_width - 1) / $site_width * $site_width}]
        while {![llength [fill_rows $masters $width]]} { incr width $site_width }
        return $width
    }

    # Candidate places lie on the site and row grid inside the grid cell and
    # are tried by distance from the aim.
    proc find_place {aim_x aim_y width limits} {
        variable density_limit
        variable row_height
        variable site_width
        variable group_rows
        variable die_x0
        variable die_y0
        lassign $limits x0 y0 x1 y1
        set height [expr {$group_rows * $row_height}]
        set step   [expr {4 * $site_width}]
        set candidates {}
        for {set x [expr {$die_x0 + ($x0 - $die_x0 + $site_width - 1) / $site_width * $site_width}]} {$x + $width <= $x1} {incr x $step} {
            for {set y [expr {$die_y0 + ($y0 - $die_y0 + $row_height - 1) / $row_height * $row_height}]} {$y + $height <= $y1} {incr y $row_height} {
                set dx [expr {double($x + $width / 2 - $aim_x)}]
                set dy [expr {double($y + $height / 2 - $aim_y)}]
                lappend candidates [list $x $y [expr {$dx * $dx + $dy * $dy}]]
            }
        }
        set reason "no rows"
        set crowded ""
        foreach candidate [lsort -real -index 2 $candidates] {
            lassign $candidate x y
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            set blocked [blocked_by $box]
            if {$blocked ne ""} {
                set reason $blocked
                continue
            }
            set on_rows 1
            for {set k 0} {$k < $group_rows} {incr k} {
                if {[row_orient $x [expr {$x + $width}] [expr {$y + $k * $row_height}]] eq ""} { set on_rows 0 }
            }
            if {!$on_rows} continue
            if {[density $box] > $density_limit} {
                if {$crowded eq ""} { set crowded [format "rows %.0f %% full" [expr {100 * [density $box]}]] }
                continue
            }
            return [list ok $box]
        }
        return [list blocked [expr {$crowded ne "" ? $crowded : $reason}]]
    }

    # --------------------------------------------------------------------------
    #  Group creation
    # --------------------------------------------------------------------------
    variable kind_index
    variable spare_count 0
    variable tie_count   0
    variable group_count 0

    proc next_name {prefix kind} {
        variable kind_index
        set key $prefix,$kind
        if {![info exists kind_index($key)]} { set kind_index($key) 0 }
        set name ${prefix}_$kind$kind_index($key)
        incr kind_index($key)
        return $name
    }

    # Inputs are tied in the order of the cells. The flops stay free of
    # dont_touch, which would stop the clock tree builder.
    proc make_group {column row box masters} {
        variable block
        variable regions
        variable spare_count
        variable tie_count
        variable group_count
        variable tie_fanout
        variable row_height
        lassign $box x0 y0 x1 y1
        set group ""
        foreach region $regions {
            if {[inside $box [lrange $region 1 end]]} { set group [lindex [[lindex $region 0] getGroups] 0] }
        }

        set prefix spare_${column}_$row
        set inputs {}
        set ties {}
        set held {}
        foreach entry $masters place [fill_rows $masters [expr {$x1 - $x0}]] {
            lassign $entry kind master
            lassign $place x y
            set inst [odb::dbInst_create $block $master [next_name $prefix $kind]]
            set y [expr {$y0 + $y * $row_height}]
            $inst setOrient [row_orient $x0 $x1 $y]
            $inst setLocation [expr {$x0 + $x}] $y
            $inst setPlacementStatus PLACED
            if {$kind ne "flop"} { lappend held $inst }
            if {$group ne ""} { $group addInst $inst }
            if {$kind eq "tie"} {
                if {[$master getName] eq "TIELOx1_ASAP7_75t_R"} { lappend ties $inst }
                incr tie_count
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }

        # A tie net is named apart from its cell, since a netlist cannot give
        # a wire and an instance one name.
        foreach tie $ties {
            set net [odb::dbNet_create $block [$tie getName]_low]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs 0 [expr {$tie_fanout - 1}]] { $iterm connect $net }
            set inputs [lrange $inputs $tie_fanout end]
            lappend held $net
        }
        if {[llength $inputs]} { utl::error FLW 968 "[llength $inputs] inputs of $prefix left without a tie cell" }
        foreach object $held { $object setDoNotTouch 1 }
        incr spare_count [llength $masters]
        incr group_count
    }

    # --------------------------------------------------------------------------
    #  Groups by grid cell
    # --------------------------------------------------------------------------
    # Each grid cell of the L gets a group as near its centre as there is room.
    variable placed
    variable limits
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set cell [list [expr {round($die_x0 + $column * $step_x)}] [expr {round($die_y0 + $row * $step_y)}] \
                           [expr {round($die_x0 + ($column + 1) * $step_x)}] [expr {round($die_y0 + ($row + 1) * $step_y)}]]
            if {[lindex $cell 0] >= $notch_x && [lindex $cell 1] >= $notch_y} continue
            set masters [group_masters $column $row]
            set aim_x [expr {([lindex $cell 0] + [lindex $cell 2]) / 2}]
            set aim_y [expr {([lindex $cell 1] + [lindex $cell 3]) / 2}]
            lassign [find_place $aim_x $aim_y [group_width $masters] $cell] status place
            if {$status ne "ok"} {
                utl::info FLW 966 "no spare group in grid cell $column,$row: $place"
                continue
            }
            make_group $column $row $place $masters
            set placed($column,$row) $place
            set limits($column,$row) $cell
        }
    }

    # Each unit that a planned change touches gets a second group in the grid
    # cell that holds most of its cells, at the centre of those cells and
    # clear of the first group by one group height. A unit named twice gets
    # one in each of its two fullest grid cells.
    variable given {}
    foreach unit $dense_units {
        set best ""
        foreach key [array names unit_places $unit,*] {
            if {![info exists placed([string range $key [string length $unit,] end])] || $key in $given} continue
            if {$best eq "" || [llength $unit_places($key)] > [llength $unit_places($best)]} { set best $key }
        }
        lappend given $best
        if {$best eq ""} { utl::error FLW 963 "no grid cell with a group holds cells of $unit" }
        set key    [string range $best [string length $unit,] end]
        set points $unit_places($best)
        set aim_x  [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set aim_y  [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

        lassign $placed($key) x0 y0 x1 y1
        set margin [expr {$group_rows * $row_height}]
        lappend keep_outs [list "a group" [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        lassign [split $key ,] column row
        set masters [group_masters $column $row]
        lassign [find_place $aim_x $aim_y [group_width $masters] $limits($key)] status place
        if {$status ne "ok"} { utl::error FLW 964 "no room for a second group of $unit in grid cell $key: $place" }
        make_group $column $row $place $masters
        set placed($key) $place
        utl::info FLW 965 [format "second group for %s in grid cell %s at %.2f %.2f um" $unit $key \
            [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
    }

    global_connect
    utl::info FLW 967 "$spare_count spare cells in $group_count groups, $tie_count of them tie cells"
}
