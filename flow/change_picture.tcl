# ==============================================================================
#  change_picture.tcl  Picture of the WAKE_CAUSE change on its layout
# ==============================================================================

proc fail {message} {
    puts "CHANGE PICTURE FAIL: $message"
    exit 1
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Touched nets
# ------------------------------------------------------------------------------
if {[catch {open $::env(PICTURE_NETS)} channel]} { fail "cannot read $::env(PICTURE_NETS)" }
set nets {}
foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "touched net $name is not in the layout" }
    lappend nets $net
}
close $channel
if {[llength $nets] != $::env(PICTURE_NET_COUNT)} {
    fail "[llength $nets] touched nets, expected $::env(PICTURE_NET_COUNT)"
}

# ------------------------------------------------------------------------------
#  Used spares
# ------------------------------------------------------------------------------
# Each row of the assignment table gives the new cell, its spare and its
# master. Repeaters are the rows named after their wire, and flops are told
# by their master.
if {[catch {open $::env(PICTURE_SPARES)} channel]} { fail "cannot read $::env(PICTURE_SPARES)" }
set spares {}
array set kinds {flop 0 gate 0 repeater 0}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S.*?)\s{2,}(spare_\w+)\s+(\w+)\s} $line -> cell name master]} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "spare $name is not in the layout" }
    set placed [[$inst getMaster] getName]
    if {$placed ne $master} { fail "spare $name is $placed in the layout and $master in the table" }
    if {[string match "repeater *" $cell]} {
        set kind repeater
    } elseif {[string match "SDF*" $master] || [string match "DFF*" $master]} {
        set kind flop
    } else {
        set kind gate
    }
    incr kinds($kind)
    set roles($name) $cell
    set kind_of($name) $kind
    lappend spares $inst
}
close $channel
set counts [list $kinds(flop) $kinds(gate) $kinds(repeater)]
if {$counts ne $::env(PICTURE_SPARE_COUNTS)} {
    fail "used spares (flops, gates, repeaters) are $counts, expected $::env(PICTURE_SPARE_COUNTS)"
}
puts "change picture: [llength $nets] touched nets, [llength $spares] used spares ($counts)"

# ------------------------------------------------------------------------------
#  Display
# ------------------------------------------------------------------------------
# Every other wire in dark grey and the cells unshaded, so that only the
# change has colour. Highlight group 1 is yellow and group 2 cyan.
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" color "#383838"
    }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

foreach net $nets { gui::highlight_net [$net getName] 1 }
foreach inst $spares { gui::highlight_inst [$inst getName] 2 }

# ------------------------------------------------------------------------------
#  Marks and names
# ------------------------------------------------------------------------------
foreach inst $spares {
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    add_label -position [list $x $y] -anchor center -color cyan -size 10 "+"
}

# Each group of new cells is named beside its spares, at their median height.
foreach {pattern side label} {
    {^(cause|core_reset|deciding|rebuilt|no_usable)}  right  "cause registers"
    {^(held|destination)}                             right  "held and destination bits"
    {^(read|last_read)}                               below  "LAST read multiplexer"
    {^store_write_during_the_passes_tap$}             above  "pass_write tap"
    {^store_not_complete_tap$}                        right  "store_complete tap"
} {
    set boxes {}
    foreach inst $spares {
        if {[regexp $pattern $roles([$inst getName])]} { lappend boxes [$inst getBBox] }
    }
    if {$boxes eq {}} { fail "no new cell matches $pattern" }
    set left   [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set middle [lindex [lsort -integer [lmap box $boxes { $box yMin }]] [expr {[llength $boxes] / 2}]]
    switch $side {
        right { set position [list [expr {$right + 2 * $dbu}] $middle]; set anchor "left center" }
        above { set position [list $left [expr {$top + 2 * $dbu}]];     set anchor "bottom left" }
        below { set position [list $left [expr {$bottom - 2 * $dbu}]];  set anchor "top left" }
    }
    add_label -position [lmap value $position { expr {double($value) / $dbu} }] -anchor $anchor \
        -color white -size 12 $label
}

# ------------------------------------------------------------------------------
#  Whole block
# ------------------------------------------------------------------------------
# The legend stands in the quarter that the L leaves out.
set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set x [expr {0.51 * [lindex $area 2]}]
set y [expr {0.95 * [lindex $area 3]}]
add_label -position [list $x $y] -anchor "top left" -color yellow -size 14 "touched nets ([llength $nets])"
add_label -position [list $x [expr {$y - 8}]] -anchor "top left" -color cyan -size 14 \
    "+ used spares ([llength $spares]: $kinds(flop) flops, $kinds(gate) gates, $kinds(repeater) repeaters)"
add_label -position [list $x [expr {$y - 16}]] -anchor "top left" -color white -size 14 $::env(PICTURE_TITLE)
add_label -position [list $x [expr {$y - 24}]] -anchor "top left" -color white -size 14 $::env(PICTURE_RULE)
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_DIR)/whole.png

# ------------------------------------------------------------------------------
#  Region of the new flops
# ------------------------------------------------------------------------------
# The region reaches 30 um further east to hold the names of the groups.
set flops {}
foreach inst $spares {
    if {$kind_of([$inst getName]) eq "flop"} { lappend flops [$inst getBBox] }
}
set left   [tcl::mathfunc::min {*}[lmap box $flops { $box xMin }]]
set right  [tcl::mathfunc::max {*}[lmap box $flops { $box xMax }]]
set bottom [tcl::mathfunc::min {*}[lmap box $flops { $box yMin }]]
set top    [tcl::mathfunc::max {*}[lmap box $flops { $box yMax }]]
set margin 8
set region [list [expr {max(double($left) / $dbu - $margin, [lindex $area 0])}] \
                 [expr {max(double($bottom) / $dbu - $margin, [lindex $area 1])}] \
                 [expr {min(double($right) / $dbu + $margin + 30, [lindex $area 2])}] \
                 [expr {min(double($top) / $dbu + $margin, [lindex $area 3])}]]
save_image -area $region -width $::env(PICTURE_WIDTH) $::env(PICTURE_DIR)/region.png
puts "change picture: region of the new flops [format {%.1f %.1f %.1f %.1f} {*}$region] um"
exit
