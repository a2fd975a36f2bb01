# ==============================================================================
#  trial.tcl  A block with a stand-in estimator in its quarter
# ==============================================================================
# TRIAL_TOP names the block, TRIAL_ABSTRACT its LEF and TRIAL_NETLIST the
# chip's netlist, which instantiates it as u_TOP. TRIAL_LEFS and TRIAL_LIBS
# give the abstracts and Liberty views of every other block that the netlist
# holds. TRIAL_TECH_LEF, TRIAL_DIR, TRIAL_THREADS and PLATFORM_DIR are given
# by the make include. TRIAL_WIRING names a script that defines
# trial_wiring_faults, the layout tool's count of opens.

set platform $::env(PLATFORM_DIR)
set out      $::env(TRIAL_DIR)
set top      $::env(TRIAL_TOP)
set_thread_count $::env(TRIAL_THREADS)
set failures {}

# ------------------------------------------------------------------------------
#  Libraries and the chip's netlist
# ------------------------------------------------------------------------------
read_lef $::env(TRIAL_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TRIAL_ABSTRACT)
foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
}
set libraries [dict create]
foreach file $::env(TRIAL_LIBS) {
    set before [lmap library [get_libs *] { get_name $library }]
    read_liberty $file
    foreach library [get_libs *] {
        if {[get_name $library] ni $before} { dict set libraries [get_name $library] $file }
    }
}

set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set site  asap7sc7p5t
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

# A block name that two abstracts define would bind whichever the reader
# took first, so the trial stops there, as it does on a wrong binding below.
set masters [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} { dict lappend masters [$master getName] [$lib getName] }
    }
}
dict for {name owners} $masters {
    if {[llength $owners] > 1} { lappend failures "$name is a macro of [llength $owners] abstracts ([join $owners {, }])" }
}
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}

read_verilog $::env(TRIAL_NETLIST)
link_design $::env(TRIAL_DESIGN)
set block [ord::get_db_block]

# Each block instance must bind the macro of its own name, and the Liberty
# cell bound to it must give the area of that macro's L.
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    lappend blocks $inst
    set outline 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] eq "OVERLAP"} { set outline [expr {$outline + double([$box dx]) * [$box dy]}] }
    }
    set outline [expr {$outline / $dbu / $dbu}]
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell eq ""} {
        set liberty "no Liberty cell"
        if {[dict size $libraries]} { lappend failures "[$inst getName] has no Liberty cell" }
    } else {
        set library [get_name [get_property $cell library]]
        set area [get_property $cell area]
        set liberty "Liberty cell [get_name $cell] of $library, [format %.1f $area] um2"
        if {[get_name $cell] ne [$master getName]} {
            lappend failures "[$inst getName] binds Liberty cell [get_name $cell] for macro [$master getName]"
        }
        if {abs($area - $outline) > 0.1} {
            lappend failures "[$inst getName] binds $library, whose area [format %.1f $area] um2 is not the L of [$master getName] ([format %.1f $outline] um2)"
        }
    }
    puts [format "binding: %s is %s from %s, %s x %s um, L of %.1f um2, %s" [$inst getName] [$master getName] \
        [[$master getLib] getName] [um [$master getWidth]] [um [$master getHeight]] $outline $liberty]
}
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}

set macro [$block findInst u_$top]
if {$macro eq "NULL" || [[$macro getMaster] getName] ne $top} { error "the netlist has no instance u_$top of $top" }
set abstract [$macro getMaster]

# The die holds the block at its origin and the other blocks in a row east of
# it, and the quarter is what the block's OVERLAP outline leaves of its box.
set width  [$abstract getWidth]
set height [$abstract getHeight]
set gap    [dbu 10.8]
set die_x  $width
set die_y  $height
set neighbours {}
foreach inst $blocks {
    if {$inst eq $macro} continue
    lappend neighbours $inst [expr {$die_x + $gap}]
    set die_x [expr {$die_x + $gap + [[$inst getMaster] getWidth]}]
    set die_y [expr {max($die_y, [[$inst getMaster] getHeight])}]
}
# The core is the whole die, since the blocks fill its height. Its rows start
# four rows below the block's own grid and stay on it.
initialize_floorplan -die_area [list 0 0 [um $die_x] [um $die_y]] -core_area [list 0 0 [um $die_x] [um $die_y]] -site $site
source $platform/openRoad/make_tracks.tcl

$macro setOrigin 0 0
$macro setPlacementStatus FIRM
foreach {inst x} $neighbours {
    $inst setOrigin $x 0
    $inst setPlacementStatus FIRM
}

set overlap {}
foreach box [$abstract getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} { lappend overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
if {[llength $overlap] == 0} { lappend failures "the abstract states no OVERLAP outline" }
set quarter_x 0
set quarter_y 0
foreach rect $overlap {
    lassign $rect x0 y0 x1 y1
    if {$x1 < $width}  { set quarter_x [expr {max($quarter_x, $x1)}] }
    if {$y1 < $height} { set quarter_y [expr {max($quarter_y, $y1)}] }
}
# Without an outline the quarter's corner is taken from the store pins.
if {$quarter_x == 0 || $quarter_y == 0} {
    foreach mterm [$abstract getMTerms] {
        if {![string match store_* [$mterm getName]]} continue
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {$layer eq "M4"} { set quarter_x [[$mterm getBBox] xMax] }
        if {$layer eq "M5"} { set quarter_y [[$mterm getBBox] yMax] }
    }
}
puts [format "quarter from %.3f %.3f um" [expr {double($quarter_x) / $dbu}] [expr {double($quarter_y) / $dbu}]]

# ------------------------------------------------------------------------------
#  Stand-in estimator
# ------------------------------------------------------------------------------
# A tie cell and a buffer drive each store input, and a buffer and an
# inverter receive store_ready, each group seeded at the edge in front of its
# pin, so that the placer puts cells against both edges of the quarter.
set cells [dict create tie TIEHIx1_ASAP7_75t_R buffer BUFx2_ASAP7_75t_R inverter INVx1_ASAP7_75t_R]
set standin {}
set seeds [dict create]
set index 0
set west_top 0
set south_end 0
foreach mterm [$abstract getMTerms] {
    set pin [$mterm getName]
    if {$pin ne "store_wr_valid" && $pin ne "store_ready" && ![string match {store_wr_*\[*\]} $pin]} continue
    set box [$mterm getBBox]
    if {[$box xMax] == $quarter_x} {
        set seed [list $quarter_x [expr {[$box yMin] - [dbu 0.2]}]]
        set west_top [expr {max($west_top, [$box yMax])}]
    } else {
        set seed [list [$box xMin] $quarter_y]
        set south_end [expr {max($south_end, [$box xMax])}]
    }
    set net [odb::dbNet_create $block "n$index"]
    [$macro findITerm $pin] connect $net
    set buffer [odb::dbInst_create $block [$db findMaster [dict get $cells buffer]] "u_buffer_$index"]
    lappend standin $buffer
    if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm Y] connect $net
        set tie [odb::dbInst_create $block [$db findMaster [dict get $cells tie]] "u_tie_$index"]
        set tie_net [odb::dbNet_create $block "t$index"]
        [$tie findITerm H] connect $tie_net
        [$buffer findITerm A] connect $tie_net
        lappend standin $tie
    } else {
        [$buffer findITerm A] connect $net
        set inverter [odb::dbInst_create $block [$db findMaster [dict get $cells inverter]] "u_inverter_$index"]
        set load_net [odb::dbNet_create $block "r$index"]
        [$buffer findITerm Y] connect $load_net
        [$inverter findITerm A] connect $load_net
        lappend standin $inverter
    }
    dict set seeds $index $seed
    incr index
}
puts "stand-in: [llength $standin] cells for $index store pins"

proc seed_cells {} {
    global standin seeds
    foreach inst $standin {
        regexp {_(\d+)$} [$inst getName] -> index
        $inst setLocation {*}[dict get $seeds $index]
        $inst setPlacementStatus PLACED
    }
}

proc in_quarter {} {
    global standin quarter_x quarter_y
    set outside 0
    foreach inst $standin {
        set box [$inst getBBox]
        if {[$box xMin] < $quarter_x || [$box yMin] < $quarter_y} { incr outside }
    }
    return $outside
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
# First the rows of the whole core, to see whether the placer keeps the
# stand-in out of the OVERLAP outline alone.
seed_cells
set status [catch { detailed_placement } message]
if {$status} {
    puts "rows of the whole core: placement failed ($message)"
} else {
    puts "rows of the whole core: [in_quarter] of [llength $standin] cells left the quarter"
}

# Then the quarter's own rows on the block's grid, in a band along the two
# edges that ends 10 um past the last pin. The row on the cut would put its
# rail into the band that the abstract obstructs on M1, so the first row
# starts one row pitch above it.
foreach row [$block getRows] { odb::dbRow_destroy $row }
set row_height [dbu 0.27]
set site_width [dbu 0.054]
set band       [dbu 4]
set first_row  [expr {round(ceil(double($quarter_y - [dbu 1.08]) / $row_height)) + 1}]
set row_y      [expr {[dbu 1.08] + $first_row * $row_height}]
set south_rows [expr {($band + $row_height - 1) / $row_height}]
set south_top  [expr {$row_y + $south_rows * $row_height}]
set south_sites [expr {($south_end + [dbu 10] - $quarter_x) / $site_width}]
set west_rows  [expr {($west_top + [dbu 10] - $south_top) / $row_height}]
set west_sites [expr {$band / $site_width}]
set site_master [[$db findMaster [dict get $cells buffer]] getSite]
for {set row 0} {$row < $south_rows + $west_rows} {incr row} {
    set orient [expr {($first_row + $row) % 2 ? "MX" : "R0"}]
    set sites  [expr {$row < $south_rows ? $south_sites : $west_sites}]
    odb::dbRow_create $block "QUARTER_ROW_$row" $site_master $quarter_x [expr {$row_y + $row * $row_height}] \
        $orient HORIZONTAL $sites $site_width
}
puts [format "quarter rows from %.3f %.3f um, first row %s: %d rows of %d sites on the south edge, %d rows of %d sites on the west edge" \
    [expr {double($quarter_x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {$first_row % 2 ? "FS" : "N"}] \
    $south_rows $south_sites $west_rows $west_sites]

# The placer blocks a fixed block's whole box whatever its OVERLAP outline,
# so the block stands aside while the stand-in is legalized and checked in
# the quarter's rows, and returns to the origin for routing.
$macro setPlacementStatus PLACED
$macro setLocation [expr {-2 * $width}] 0
$macro setPlacementStatus FIRM
seed_cells
if {[catch { detailed_placement } message]} {
    lappend failures "placement in the quarter's rows failed: $message"
} elseif {[set outside [in_quarter]]} {
    lappend failures "$outside stand-in cells lie outside the quarter"
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
$macro setPlacementStatus PLACED
$macro setOrigin 0 0
$macro setPlacementStatus FIRM
foreach inst $standin { $inst setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
# The chip's signals stay on M1 to M7.
set_routing_layers -signal M2-M7
# The global router counts no capacity at the gcells that straddle the west
# edge, whose M4 pins are reached through openings narrower than a gcell, so
# it may overflow there, and the detailed router must clear it.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
if {[catch { detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 } message]} {
    foreach failure [concat $failures [list "routing stopped: $message"]] { puts "FAIL: $failure" }
    exit 1
}

set violations 0
if {[file exists $out/route_drc.rpt]} {
    set report [open $out/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} { incr violations }
    }
    close $report
} else {
    lappend failures "the router wrote no violation report"
}
puts "routing violations: $violations"
if {$violations} { lappend failures "$violations routing violations" }

set unrouted 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "unrouted nets: $unrouted"
if {$unrouted} { lappend failures "$unrouted nets have no wire" }

if {[info exists ::env(TRIAL_WIRING)] && [file exists $::env(TRIAL_WIRING)]} {
    source $::env(TRIAL_WIRING)
    set opens [trial_wiring_faults]
    puts "wiring faults: $opens"
    if {$opens} { lappend failures "$opens wiring faults" }
} else {
    lappend failures "no wiring check given"
}

write_def $out/chip_trial.def

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: [llength $standin] stand-in cells in the quarter of $top, $index store pins routed"
