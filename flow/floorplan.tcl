# ==============================================================================
#  floorplan.tcl  L cut-out and scan flop swap
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set die   [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]

# ------------------------------------------------------------------------------
#  North-east quarter
# ------------------------------------------------------------------------------
# Rows that reach into the quarter end at the notch's west edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_y || [$box xMax] <= $notch_x} continue
    set site   [$row getSite]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]

# The routing blockages start 0.1 um above the cut, so that the supply rail on
# the top edge of the arm's last row stays whole. On M4 they also start 0.1 um
# east of the notch's west edge, where the store write pins end.
set clearance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set blocked_y [expr {$notch_y + $clearance}]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set blocked_x [expr {$name eq "M4" ? $notch_x + $clearance : $notch_x}]
    odb::dbObstruction_create $block [$tech findLayer $name] $blocked_x $blocked_y [$die xMax] [$die yMax]
}

# ------------------------------------------------------------------------------
#  Scan flops
# ------------------------------------------------------------------------------
# Every flop becomes its SDFH twin, which stores the same QN. The twin has two
# more pins, so odb cannot swap the master in place: a new instance takes over
# the connections and the name. scan_replace crashes on this platform.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavor]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 902 "$swapped flops swapped to scan flops"
