# ==============================================================================
#  check_handoff.tcl  Pins of the hand-off views against the netlist
# ==============================================================================
# HANDOFF_TOP names the block, HANDOFF_NETLIST, HANDOFF_LEF and HANDOFF_LIBS
# (a list) its views, and HANDOFF_TECH_LEF the technology LEF with the
# OVERLAP layer.

set top $::env(HANDOFF_TOP)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set failures {}

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
# The block is linked first, so that the abstract read later stays a master
# of its own and does not stand in for the netlist's top.
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
foreach lib {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$lib.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

set netlist [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
}

# ------------------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------------------
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "no macro $top in $::env(HANDOFF_LEF)" }

set lef [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [$mterm getSigType]"
        continue
    }
    dict set lef [$mterm getName] [string tolower [$mterm getIoType]]
}
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    lappend failures "LEF supply pins are {[lsort $supplies]}, not VDD and VSS"
}

# ------------------------------------------------------------------------------
#  Liberty views
# ------------------------------------------------------------------------------
set views [dict create netlist $netlist LEF $lef]
foreach file $::env(HANDOFF_LIBS) {
    set before [lmap library [get_libs *] { get_name $library }]
    read_liberty $file
    set library [lindex [lmap library [get_libs *] { get_name $library }] end]
    if {$library in $before} { error "$file gives no new library" }
    set cell [[sta::find_liberty $library] find_liberty_cell $top]
    if {$cell eq "NULL"} { error "no cell $top in $file" }

    set pins [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set direction [sta::liberty_port_direction $port]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                dict set pins [[$members next] name] $direction
            }
            $members finish
        } else {
            dict set pins [$port name] $direction
        }
    }
    $ports finish
    dict set views "Liberty $library" $pins
}

# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------
# Bus widths come from the bits of each base name.
proc widths {pins} {
    set width [dict create]
    foreach pin [dict keys $pins] {
        regsub {\[[0-9]+\]$} $pin "" base
        dict incr width $base
    }
    return $width
}

if {[dict size $netlist] == 0} { lappend failures "the netlist has no signal ports" }
set reference [widths $netlist]
dict for {view pins} $views {
    if {$view eq "netlist"} continue
    if {[dict size $pins] == 0} {
        lappend failures "$view has no signal pins"
        continue
    }
    set width [widths $pins]
    foreach base [lsort -unique [concat [dict keys $reference] [dict keys $width]]] {
        set ours   [expr {[dict exists $width $base] ? [dict get $width $base] : 0}]
        set theirs [expr {[dict exists $reference $base] ? [dict get $reference $base] : 0}]
        if {$ours != $theirs} { lappend failures "$base has $ours bits in the $view, $theirs in the netlist" }
    }
    dict for {pin direction} $netlist {
        if {![dict exists $pins $pin]} {
            lappend failures "$pin is missing from the $view"
        } elseif {[dict get $pins $pin] ne $direction} {
            lappend failures "$pin is [dict get $pins $pin] in the $view, $direction in the netlist"
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $netlist $pin]} { lappend failures "$pin of the $view is not in the netlist" }
    }
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------
dict for {view pins} $views {
    puts [format "%-16s %4d signal pins in %3d ports" $view [dict size $pins] [dict size [widths $pins]]]
}
puts [format "%-16s %4d supply pins" LEF [llength $supplies]]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
puts "PASS: the LEF and [expr {[dict size $views] - 2}] Liberty views agree with the netlist"
