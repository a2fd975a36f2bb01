# ==============================================================================
#  change.tcl  Trial change that also edits base cells
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. flow change_trial.tcl]

# Base cells and fill nearest the spare, by kind
set spare_at [centre $spare]
set nearest {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [dict exists $::change_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    set kind [expr {[regexp {^(FILLER|DECAP)} $master] ? "fill" : "logic"}]
    lappend nearest [list [distance $spare_at [centre $inst]] $kind $inst]
}
set nearest [lsort -integer -index 0 $nearest]
set fill  [lmap entry [lsearch -all -inline -index 1 $nearest fill] { lindex $entry 2 }]
set logic [lmap entry [lsearch -all -inline -index 1 $nearest logic] { lindex $entry 2 }]

# ------------------------------------------------------------------------------
#  Resized
# ------------------------------------------------------------------------------
# An RVT cell becomes its LVT twin, which has the same pins and outline.
foreach inst $logic {
    set name [[$inst getMaster] getName]
    if {![string match *_R $name]} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]L]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    puts "bad change: [$inst getName] resized to [$twin getName]"
    break
}

# ------------------------------------------------------------------------------
#  Moved
# ------------------------------------------------------------------------------
# Two fill cells of one master trade places.
set second ""
foreach first $fill {
    foreach inst $fill {
        if {$inst ne $first && [$inst getMaster] eq [$first getMaster]} {
            set second $inst
            break
        }
    }
    if {$second ne ""} break
}
# The orientation goes first: set after the location, it moved a cell of an
# opposite row by a row height, and the rails shorted before the guards ran.
set first_at     [$first getLocation]
set first_orient [$first getOrient]
set second_at    [$second getLocation]
$first setOrient [$second getOrient]
$first setLocation {*}$second_at
$second setOrient $first_orient
$second setLocation {*}$first_at
puts "bad change: [$first getName] and [$second getName] trade places"

# ------------------------------------------------------------------------------
#  Removed, and a new cell that is no spare
# ------------------------------------------------------------------------------
# A buffer takes the place of a decap cell, and the stage fills the rest.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst $fill {
    if {$inst eq $first || $inst eq $second || [[$inst getMaster] getWidth] < [$buffer getWidth]} continue
    set location [$inst getLocation]
    set orient [$inst getOrient]
    puts "bad change: [$inst getName] removed"
    odb::dbInst_destroy $inst
    set extra [odb::dbInst_create $block $buffer change_extra]
    $extra setOrient $orient
    $extra setLocation {*}$location
    $extra setPlacementStatus PLACED
    break
}

# ------------------------------------------------------------------------------
#  Wires of a net that the change does not touch
# ------------------------------------------------------------------------------
set cut ""
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $::change_nets [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { set cut $net }
    }
    if {$cut ne ""} break
}
odb::dbWire_destroy [$cut getWire]
puts "bad change: wires of [$cut getName] removed"
