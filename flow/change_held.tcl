# ==============================================================================
#  change_held.tcl  Routing of a change around held wires
# ==============================================================================

# The router rips up and reroutes neighbours of a new wire, and on the
# routed base that did not converge. Every net that the change does not
# touch is therefore made special here, with its wires as special shapes,
# so that only the touched nets are routed, below CHANGE_TOP_LAYER. Their
# wires are then spliced into the edited design.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CHANGE_DIR)/edited.def
set block [ord::get_db_block]

set touched [dict create]
set file [open $::env(CHANGE_DIR)/touched_nets.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
close $file

# ------------------------------------------------------------------------------
#  Held wires
# ------------------------------------------------------------------------------
set held 0
set shapes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 984 "$held nets held with $shapes shapes, [dict size $touched] nets to route"

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(CHANGE_TOP_LAYER)
global_route -verbose
set drc_report $::env(REPORTS_DIR)/6_0_change_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} { utl::error FLW 974 "detailed routing left violations in $drc_report" }
write_def $::env(CHANGE_DIR)/routed_touched.def
