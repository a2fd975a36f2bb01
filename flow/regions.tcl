# ==============================================================================
#  regions.tcl  Placement regions for the south band
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set notch_y [expr {[[$block getDieArea] yMax] / 2}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set density $::env(REGION_DENSITY)
set ahb_density $::env(REGISTER_FILE_DENSITY)

# ------------------------------------------------------------------------------
#  Units by instance name
# ------------------------------------------------------------------------------
# The configuration crossing joins the register file, whose configuration
# registers feed it bit for bit.
set members {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {^(?:u_lane_|g_lane\\\[)([0-9]+)} $name -> lane]} {
        set unit u_lane_$lane
    } elseif {[regexp {^u_cfg_xfer[./]} $name]} {
        set unit u_ahb
    } elseif {![regexp {^(u_gram|u_decision|u_ahb)[./]} $name -> unit]} {
        continue
    }
    dict lappend members $unit $inst
    dict incr areas $unit [expr {[$master getWidth] * [$master getHeight]}]
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $members] u_lane_*]]
foreach unit [concat u_gram u_decision u_ahb] {
    if {![dict exists $members $unit]} { utl::error FLW 930 "no instance of $unit found" }
}

# ------------------------------------------------------------------------------
#  Band geometry
# ------------------------------------------------------------------------------
# The band runs under the store and through the south-east arm. The register
# file takes its west end beside the L-LTF macros, the decision the south edge
# under the inner corner, and the front end the rest of the band there.
set store_y  $notch_y
set store_x0 $core_x1
set store_x1 $core_x0
set west_x   $core_x0
set bank_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set store_y  [expr {min($store_y, [$box yMin])}]
            set store_x0 [expr {min($store_x0, [$box xMin])}]
            set store_x1 [expr {max($store_x1, [$box xMax])}]
        }
        fakeram_256x64 {
            if {[$box yMin] < $notch_y} { set west_x [expr {max($west_x, [$box xMax] + $halo)}] }
            if {![info exists column_bottom] || [$box yMin] < [$column_bottom yMin]} { set column_bottom $box }
        }
    }
}

# Wires from the register file to the west strip pass under the L-LTF column,
# so the rows there stay free of cells too.
set pocket [odb::dbBlockage_create $block [expr {[$column_bottom xMin] - $halo}] $core_y0 \
    [expr {[$column_bottom xMax] + $halo}] [expr {[$column_bottom yMin] - $halo}]]
$pocket setSoft

# Both banks of a facing pair bring their pins into one channel. The placer
# filled the channels with status-crossing logic whose wires ran east over the
# banks on M6 and overflowed at bank 1's pin edge, so they hold no cells in
# global placement. A soft blockage still took 35 estimator cells there, and
# legalization 139, so flow/channels_close.tcl closes the channels' rows to
# detailed placement too.
foreach west [lrange [lsort -integer -index 0 $bank_boxes] 0 end-1] east [lrange [lsort -integer -index 0 $bank_boxes] 1 end] {
    if {[lindex $east 0] - [lindex $west 2] <= 2 * $halo} continue
    set channel [odb::dbBlockage_create $block [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    $channel setSoft
}

# The store's read bus, the broadcast to the western lanes and the status word
# all run east and west under the store. A strip there is kept free of cells,
# so that its lower layers carry them instead of M6 over the banks.
set strip [expr {round($::env(STORE_WIRE_STRIP) * $dbu)}]
set band_top [expr {$store_y - $halo - $strip}]
set strip_box [odb::dbBlockage_create $block [expr {$store_x0 - $halo}] $band_top [expr {$store_x1 + $halo}] [expr {$store_y - $halo}]]
$strip_box setSoft
utl::info FLW 932 [format "cell-free strip %.1f %.1f %.1f %.1f um" [expr {double($store_x0 - $halo) / $dbu}] \
    [expr {double($band_top) / $dbu}] [expr {double($store_x1 + $halo) / $dbu}] [expr {double($store_y - $halo) / $dbu}]]
set band_height [expr {double($band_top - $core_y0)}]
set arm_height  [expr {double($notch_y - $core_y0)}]

set front_area [expr {[dict get $areas u_gram] + [dict get $areas u_decision]}]
set gram_width [expr {round($front_area / $density / $band_height)}]
set decision_height [expr {round($band_height * [dict get $areas u_decision] / $front_area)}]
set gram_x0 [expr {$notch_x - $gram_width / 2}]
set gram_x1 [expr {$gram_x0 + $gram_width}]

# The register file is filled less than the rest, because the west strip
# reaches it only round the L-LTF column.
set ahb_width [expr {round([dict get $areas u_ahb] / $ahb_density / $band_height)}]
set ahb_x1    [expr {$west_x + $ahb_width}]

# Half the lanes stand on each side of the front end, which keeps the
# broadcast word's longest run short.
set west_count [expr {[llength $lanes] / 2}]

# ------------------------------------------------------------------------------
#  Regions
# ------------------------------------------------------------------------------
proc make_region {unit insts x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst $insts { $group addInst $inst }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 931 [format "region %-10s %7.1f %7.1f %7.1f %7.1f um, %d cells" $unit \
        [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [llength $insts]]
}

make_region u_ahb [dict get $members u_ahb] $west_x $core_y0 $ahb_x1 $band_top
make_region u_decision [dict get $members u_decision] $gram_x0 $core_y0 $gram_x1 [expr {$core_y0 + $decision_height}]
make_region u_gram [dict get $members u_gram] $gram_x0 [expr {$core_y0 + $decision_height}] $gram_x1 $band_top

set west_step [expr {$west_count ? double($gram_x0 - $ahb_x1) / $west_count : 0}]
set east_step [expr {double($core_x1 - $gram_x1) / max(1, [llength $lanes] - $west_count)}]
set index 0
foreach unit $lanes {
    if {$index < $west_count} {
        set x0 [expr {$ahb_x1 + $index * $west_step}]
        make_region $unit [dict get $members $unit] $x0 $core_y0 [expr {$x0 + $west_step}] $band_top
    } else {
        set x0 [expr {$gram_x1 + ($index - $west_count) * $east_step}]
        make_region $unit [dict get $members $unit] $x0 $core_y0 [expr {$x0 + $east_step}] $notch_y
    }
    incr index
}
