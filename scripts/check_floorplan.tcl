# ==============================================================================
#  check_floorplan.tcl  Floorplan and scan targets of a DEF
# ==============================================================================
# CHECK_DEF names the DEF, CHECK_STAGE is floorplan or place.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] .. flow scan_domains.tcl]

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set halo    [expr {round(2.0 * $dbu)}]
set failures {}

proc um {value} { format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {$width != 2 * $height} { lappend failures "die [um $width] x [um $height] um is not twice as wide as high" }

# ------------------------------------------------------------------------------
#  Utilization in the L
# ------------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_box  [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set core_cut  [expr {double(max(0, [$core xMax] - $notch_x)) * max(0, [$core yMax] - $notch_y)}]
set utilization [expr {100.0 * $used / ($core_box - $core_cut)}]
puts [format "utilization of the L: %.1f %%" $utilization]
if {$stage eq "floorplan" && abs($utilization - 53.0) > 2.0} {
    lappend failures [format "utilization %.1f %% is not 53 %%" $utilization]
}
if {$stage eq "place" && $utilization > 62.0} {
    lappend failures [format "utilization %.1f %% after placement is over 62 %%" $utilization]
}

# ------------------------------------------------------------------------------
#  Local utilization
# ------------------------------------------------------------------------------
# Cells by their centre, over the row area of each placement region and of the
# two arms of the L.
proc local_utilization {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width  [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$width > 0 && $height > 0} { set rows [expr {$rows + double($width) * $height}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {$rows > 0} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts [format "local utilization %-14s %6.1f %6.1f %6.1f %6.1f um  %5.1f %%" $name \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
            [expr {100.0 * $used / $rows}]]
    }
}

if {$stage eq "place"} {
    set unit_cells {}
    set unit_area {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
        if {![regexp {^(u_|g_lane)} $unit] || $unit eq [$inst getName]} { set unit top }
        if {[string match spare_* [$inst getName]]} { set unit spare }
        dict incr unit_cells $unit
        dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
    }
    foreach unit [lsort [dict keys $unit_cells]] {
        puts [format "unit %-16s %7d cells %9.1f um2" $unit [dict get $unit_cells $unit] \
            [expr {double([dict get $unit_area $unit]) / $dbu / $dbu}]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            local_utilization [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    local_utilization "west half" [$die xMin] [$die yMin] $notch_x [$die yMax]
    local_utilization "south-east arm" $notch_x [$die yMin] [$die xMax] $notch_y
}

# ------------------------------------------------------------------------------
#  Threshold voltage mix
# ------------------------------------------------------------------------------
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt_count }
}
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
puts [format "SLVT cells: %d of %d, %.1f %%" $slvt_count $cell_count $slvt_share]
if {$slvt_share > 28.0} { lappend failures [format "SLVT share %.1f %% is over 28 %%" $slvt_share] }

# ------------------------------------------------------------------------------
#  North-east quarter
# ------------------------------------------------------------------------------
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
        lappend failures "row [$row getName] reaches into the north-east quarter"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
        lappend failures "[$inst getName] lies in the north-east quarter"
    }
}
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set covered 1 }
}
if {!$covered} { lappend failures "no hard placement blockage covers the north-east quarter" }
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x + round(0.2 * $dbu) && [$box yMin] <= $notch_y + round(0.2 * $dbu) &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} { lappend failures "no routing blockage on $layer over the north-east quarter" }
}

# ------------------------------------------------------------------------------
#  Macros and keep-outs
# ------------------------------------------------------------------------------
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { lappend banks $inst }
    if {$master eq "fakeram_256x64"}  { lappend buffers $inst }
}
if {[llength $banks] != 4 || [llength $buffers] != 3} {
    lappend failures "expected 4 store and 3 L-LTF macros, found [llength $banks] and [llength $buffers]"
}
set banks [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks]
foreach bank $banks wanted {MY R0 MY R0} {
    if {$bank ne "" && [$bank getOrient] ne $wanted} {
        lappend failures "[$bank getName] is [$bank getOrient], not $wanted"
    }
}
if {[llength $banks]} {
    set strip [expr {$notch_x - [[[lindex $banks end] getBBox] xMax]}]
    if {$strip < 8 * $dbu || $strip > 10 * $dbu} { lappend failures "store to notch strip is [um $strip] um, not 8 to 10" }
}
foreach buffer $buffers {
    if {[$buffer getOrient] ne "R0"} { lappend failures "[$buffer getName] is [$buffer getOrient], pins not facing west" }
}
set column [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} \
    [lmap buffer $buffers { expr {[[$buffer getBBox] xMin] == [[[lindex $buffers 0] getBBox] xMin] ? $buffer : [continue]} }]]
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    if {$gap > 4 * $dbu} { lappend failures "L-LTF column gap of [um $gap] um is over 4 um" }
}
foreach macro [concat $banks $buffers] {
    set box [$macro getBBox]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
            lappend failures "row [$row getName] lies in the keep-out of [$macro getName]"
            break
        }
    }
}

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# Spares are named spare_<column>_<row>_<kind><index> after their cell of the
# spare grid, whose column and row counts are the even numbers nearest the
# die's size over SPARE_PITCH. Their inputs come from tie cells of their own
# group, and none lies on a macro or its keep-out, in a store pin channel or
# in the strip under the store. The quarter is checked for every cell above.
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
# A setting of the per-level form, export NAME = $(NAME_$(LEVEL)), takes the
# line NAME_<level> of the level in CHECK_LEVEL.
proc setting {settings name} {
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)\\s*\$" $settings -> value]} {
        lappend ::failures "flow/config.mk sets no $name"
        return 0
    }
    if {$value eq "\$(${name}_\$(LEVEL))"} {
        set level $::env(CHECK_LEVEL)
        if {![regexp -line "^${name}_$level\\s*=\\s*(\\S+)\\s*\$" $settings -> value]} {
            lappend ::failures "flow/config.mk sets no ${name}_$level"
            return 0
        }
    }
    return $value
}

set spares {}
set spare_kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+)([0-9]+)$} $name -> column row kind index]} {
        lappend failures "$name is not named spare_<column>_<row>_<kind><index>"
        continue
    }
    lappend spares [list $inst $column $row $kind]
    dict incr spare_kinds $kind
}

if {[llength $spares]} {
    set keep_outs {}
    if {[llength $banks] == 4} {
        set store_y  [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
        set store_x0 [[[lindex $banks 0] getBBox] xMin]
        set store_x1 [[[lindex $banks end] getBBox] xMax]
        set strip    [expr {round([setting $settings STORE_WIRE_STRIP] * $dbu)}]
        set channel  [expr {round([setting $settings STORE_CHANNEL] * $dbu)}]
        lappend keep_outs [list "the strip under the store" [expr {$store_x0 - $halo}] [expr {$store_y - $halo - $strip}] \
            [expr {$store_x1 + $halo}] [expr {$store_y - $halo}]]
        foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
            set west_x [[$west getBBox] xMax]
            set east_x [[$east getBBox] xMin]
            if {abs($east_x - $west_x - $channel) > round(0.054 * $dbu)} continue
            lappend keep_outs [list "a store pin channel" $west_x [expr {$store_y - $halo}] $east_x [$die yMax]]
        }
    }
    foreach macro [concat $banks $buffers] {
        set box [$macro getBBox]
        lappend keep_outs [list "the keep-out of [$macro getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    set pitch   [expr {[setting $settings SPARE_PITCH] * $dbu}]
    set columns [expr {$pitch > 0 ? max(2, 2 * round(double($width) / $pitch / 2)) : 1}]
    set rows    [expr {$pitch > 0 ? max(2, 2 * round(double($height) / $pitch / 2)) : 1}]
    set groups {}
    foreach spare $spares {
        lassign $spare inst column row kind
        set box [$inst getBBox]
        foreach keep_out $keep_outs {
            if {[overlaps $box {*}[lrange $keep_out 1 end]]} { lappend failures "[$inst getName] lies in [lindex $keep_out 0]" }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$die xMin] + $column * $width / $columns || $x > [$die xMin] + ($column + 1) * $width / $columns ||
            $y < [$die yMin] + $row * $height / $rows || $y > [$die yMin] + ($row + 1) * $height / $rows} {
            lappend failures "[$inst getName] lies outside grid cell $column,$row"
        }
        dict lappend groups "$column,$row" $x $y

        set master [[$inst getMaster] getName]
        if {$kind eq "tie"} {
            if {![regexp {^TIE(LO|HI)x1_} $master]} { lappend failures "[$inst getName] is a $master, not a tie cell" }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    set driver [$other getInst]
                    if {[$other isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] &&
                        [string match spare_${column}_${row}_tie* [$driver getName]]} { set tied 1 }
                }
            }
            if {!$tied} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its group" }
        }
    }

    # Legalization must leave every spare beside the rest of its group.
    dict for {cell points} $groups {
        foreach {x y} $points {
            set nearest ""
            foreach {other_x other_y} $points {
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance > 0 && ($nearest eq "" || $distance < $nearest)} { set nearest $distance }
            }
            if {$nearest ne "" && $nearest > 3 * $dbu} {
                lappend failures "a spare of grid cell $cell at [um $x] [um $y] um lies [um $nearest] um from the rest of its group"
            }
        }
    }
    puts [format "spares: %d cells in %d grid cells (%s)" [llength $spares] [dict size $groups] \
        [join [lmap {kind count} $spare_kinds { list $kind $count }] ", "]]
    puts "spares are counted apart from the chains and the scan_en tree: they are on no chain and outside the scan_en tree until a change uses them"
}

# ------------------------------------------------------------------------------
#  Pin sides
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} { lappend failures "supply pin $name is on [[$box getTechLayer] getName], not M7" }
            }
        }
        continue
    }
    if {![llength $pins]} { lappend failures "port $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[regexp {^(fft_|pkt_)} $name]} {
        set side [expr {[$box xMin] == [$die xMin] ? "ok" : "west"}]
    } elseif {[regexp {^store_wr_data\[([0-9]+)\]$} $name -> bit] && $bit >= 64} {
        set side [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x ? "ok" : "the notch's south edge"}]
    } elseif {[regexp {^store_} $name]} {
        set side [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y ? "ok" : "the notch's west edge"}]
    } elseif {$name eq "clk"} {
        set side [expr {[$box yMin] == [$die yMin] && abs(([$box xMin] + [$box xMax]) / 2 - $notch_x) <= 2 * $dbu ? "ok" : "the south edge below the inner corner"}]
    } else {
        set side [expr {[$box yMin] == [$die yMin] ? "ok" : "south"}]
    }
    if {$side ne "ok"} { lappend failures "port $name is not on $side" }
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend failures "port $name is on $layer" }
}

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*M2\s*$} $settings] ||
    ![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $settings]} {
    lappend failures "the flow does not route signals on M2 to M7"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} continue
            if {[$layer getRoutingLevel] > 7} { lappend failures "[$net getName] has a wire on [$layer getName]"; break }
        }
    }
}

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
# The next scan input along a net, seen through port buffers and inverters,
# or the port itself.
proc next_in_chain {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [list port $bterm] } }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                }
            }
        }
        set nets $further
    }
    return {none {}}
}

if {$stage eq "place"} {
    set seen {}
    for {set index 0} {$index < 16} {incr index} {
        set net  [[$block findBTerm "scan_in\[$index\]"] getNet]
        set port "scan_out\[$index\]"
        set clocks {}
        set last ""
        set length 0
        while {1} {
            lassign [next_in_chain $net $port] kind object
            if {$kind ne "flop" || [dict exists $seen [$object getName]]} break
            dict set seen [$object getName] 1
            lappend clocks [scan_domains::clock_of $object]
            set last $object
            set net [[$object findITerm QN] getNet]
            incr length
        }
        if {$kind ne "port" || $last eq ""} {
            lappend failures "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
            continue
        }
        if {[llength [lsort -unique $clocks]] != 1} { lappend failures "chain $index mixes the clocks [lsort -unique $clocks]" }
        if {[scan_domains::is_first_stage $last]} { lappend failures "chain $index ends on the synchronizer stage [$last getName]" }
        puts [format "chain %2d: %5d flops on %s" $index $length [lindex $clocks 0]]
    }
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![scan_domains::is_flop $inst]} continue
        if {[string match spare_* [$inst getName]]} {
            if {[dict exists $seen [$inst getName]]} { lappend failures "spare flop [$inst getName] is in a chain" }
            incr spare_flops
            continue
        }
        if {![dict exists $seen [$inst getName]]} {
            lappend failures "[$inst getName] is in no chain"
            break
        }
    }

    # scan_en reaches every scan flop through buffers and inverter pairs of at
    # most 32 loads each, at the port's polarity
    set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
    set enabled 0
    set inverted 0
    set depth 0
    while {[llength $nets] && $depth < 16} {
        set further {}
        foreach entry $nets {
            lassign $entry net parity
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] > 32} { lappend failures "scan_en net [$net getName] drives [llength $loads] pins" }
            foreach iterm $loads {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set next [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [list [$output getNet] $next] }
                    }
                } elseif {[scan_domains::is_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
                    if {[string match spare_* [$inst getName]]} {
                        lappend failures "scan_en reaches the spare flop [$inst getName]"
                    } elseif {$parity} {
                        incr inverted
                    } else {
                        incr enabled
                    }
                }
            }
        }
        set nets $further
        incr depth
    }
    set flops [llength [lmap inst [$block getInsts] {
        expr {[scan_domains::is_flop $inst] && ![string match spare_* [$inst getName]] ? 1 : [continue]}
    }]]
    puts "scan_en: $enabled of $flops scan flops, $depth levels, $spare_flops spare flops apart"
    if {$inverted} { lappend failures "scan_en reaches $inverted scan flops inverted" }
    if {$enabled != $flops} { lappend failures "scan_en reaches $enabled of $flops scan flops through buffers" }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] violations in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: $stage targets met in $::env(CHECK_DEF)"
