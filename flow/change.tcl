# ==============================================================================
#  change.tcl  Metal-only change on the routed base
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Parasitics of the base
# ------------------------------------------------------------------------------
# The base's own extraction stands at both corners, so that the change picks
# its nets on the slack that sign-off reads.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHANGE_BASE_SPEF)
}

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
# Every connection goes through change_connect, which keeps the list of nets
# whose pins change. Only those nets lose their wires and are routed again.
set ::change_nets  [dict create]
set ::change_cells [dict create]

proc change_touch {net} {
    if {$net eq "NULL" || [dict exists $::change_nets [$net getName]]} return
    dict set ::change_nets [$net getName] [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 0
}

proc change_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { utl::error FLW 970 "net $name exists already" }
    change_touch $net
    return $net
}

# A spare or base cell under dont_touch refuses new connections, so the flag
# is cleared for the edit and set again once the cell is wired.
proc change_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 971 "[$inst getName] has no pin $pin" }
    if {![dict exists $::change_cells [$inst getName]]} {
        dict set ::change_cells [$inst getName] [list $inst [$inst isDoNotTouch]]
        $inst setDoNotTouch 0
    }
    change_touch [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        change_touch $net
        $iterm connect $net
    }
}

proc um {value} { format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

global_route -start_incremental
source $::env(CHANGE_SCRIPT)
if {![dict size $::change_nets]} { utl::error FLW 972 "the change connects nothing" }

# ------------------------------------------------------------------------------
#  Routing of the touched nets
# ------------------------------------------------------------------------------
set touched [open $::env(CHANGE_DIR)/touched_nets.txt w]
foreach name [lsort [dict keys $::change_nets]] {
    set net [lindex [dict get $::change_nets $name] 0]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $touched $name
}
close $touched
utl::info FLW 973 "[dict size $::change_nets] nets routed again: [lsort [dict keys $::change_nets]]"

# A change that holds the wires of every other net is routed in a scratch
# session of its own (flow/change_held.tcl). This one writes the edited
# design without the touched nets' wires, and the cells and nets that keep
# dont_touch, which a DEF does not carry.
if {[info exists ::env(CHANGE_HOLD_WIRES)]} {
    foreach entry [concat [dict values $::change_cells] [dict values $::change_nets]] {
        lassign $entry object held
        $object setDoNotTouch $held
    }
    set kept [open $::env(CHANGE_DIR)/dont_touch.txt w]
    foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $kept "inst [$inst getName]" } }
    foreach net [$block getNets] { if {[$net isDoNotTouch]} { puts $kept "net [$net getName]" } }
    close $kept
    write_def $::env(CHANGE_DIR)/edited.def
    exit
}

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_change_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} { utl::error FLW 974 "detailed routing left violations in $drc_report" }

# CHANGE_WIRING names a script that defines change_wiring_faults, the layout
# tool's count of opens. Without it the stage stops.
if {![info exists ::env(CHANGE_WIRING)] || ![file exists $::env(CHANGE_WIRING)]} {
    utl::error FLW 979 "no wiring check given"
}
source $::env(CHANGE_WIRING)
set faults [change_wiring_faults]
if {$faults} { utl::error FLW 979 "$faults wiring faults after routing" }

foreach entry [concat [dict values $::change_cells] [dict values $::change_nets]] {
    lassign $entry object held
    $object setDoNotTouch $held
}

# ------------------------------------------------------------------------------
#  Fill and supplies
# ------------------------------------------------------------------------------
# No cell is placed, so the base's fill stays, and this finds no gap.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
