# ==============================================================================
#  macros.tcl  SRAM placement for the L floorplan
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set notch_x [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ------------------------------------------------------------------------------
#  Channel store
# ------------------------------------------------------------------------------
# Banks 0 to 3 from west to east as two facing pairs (MY, R0), so that each
# pair shares one pin channel. The eastern bank turns its pinless back to the
# strip that holds the write port registers.
set banks [macros_of fakeram_256x128]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set store_y [expr {$core_y1 - $halo_y - $bank_height}]
set x [expr {$notch_x - $::env(STORE_NOTCH_STRIP)}]
set store_places {}
foreach bank [lreverse $banks] orient {R0 MY R0 MY} gap_west [list $::env(STORE_CHANNEL) $::env(STORE_BACK_GAP) $::env(STORE_CHANNEL) 0] {
    set x [expr {$x - $bank_width}]
    lappend store_places [list $bank $x $store_y $orient]
    set x [expr {$x - $gap_west}]
}
set store_x0 $x

# ------------------------------------------------------------------------------
#  L-LTF buffer
# ------------------------------------------------------------------------------
# A column near the west edge, pins facing the stream port registers in the
# west strip. When the core is too low for three, the last macro stands east
# of the column's lower one, clear of the store, or in the south band.
set buffers [macros_of fakeram_256x64]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set column_x [expr {$core_x0 + $::env(LTF_WEST_STRIP)}]
set gap $::env(LTF_GAP)
set column_height [expr {3 * $buffer_height + 2 * $gap}]
set buffer_places {}
if {$column_height + 2 * $halo_y <= $core_y1 - $core_y0} {
    set y [expr {($core_y0 + $core_y1 + $column_height) / 2}]
    foreach buffer $buffers {
        set y [expr {$y - $buffer_height}]
        lappend buffer_places [list $buffer $column_x $y R0]
        set y [expr {$y - $gap}]
    }
} else {
    set y [expr {$core_y1 - $halo_y}]
    foreach buffer [lrange $buffers 0 1] {
        set y [expr {$y - $buffer_height}]
        lappend buffer_places [list $buffer $column_x $y R0]
        set y [expr {$y - $gap}]
    }
    set beside_x [expr {$column_x + $buffer_width + $::env(LTF_CHANNEL)}]
    set beside_y [expr {$y + $gap}]
    if {$beside_x + $buffer_width + 2 * $halo_x > $store_x0 && $beside_y + $buffer_height + 2 * $halo_y > $store_y} {
        set beside_y [expr {$core_y0 + $halo_y}]
    }
    lappend buffer_places [list [lindex $buffers 2] $beside_x $beside_y R0]
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
if {$store_x0 < $column_x + $buffer_width + 2 * $halo_x} {
    utl::error FLW 910 "the store (west edge [format %.1f $store_x0] um) does not fit east of the L-LTF column"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tracks [lrange [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0 1]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach place [concat $store_places $buffer_places] {
    lassign $place inst x y orient
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # The macro moves by under half a track so that its M4 pins lie on M4
    # tracks, or the router finds no access to them.
    set pin [$inst findITerm addr_in\[0\]]
    set box [$pin getBBox]
    set offset [expr {(($track_origin - ([$box yMin] + [$box yMax]) / 2) % $track_step + $track_step) % $track_step}]
    if {$offset > $track_step / 2} { set offset [expr {$offset - $track_step}] }
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr {$location_y + $offset}]
    $inst setPlacementStatus FIRM
}
