# ==============================================================================
#  pre_clock_tree.tcl  Clock wires, slew aim and SRAM clock gates
# ==============================================================================

# The placement regions hold the units only up to here. The tree's buffers
# join no group and are kept out of every region, so the regions go first.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# The tree is routed on M5 and above, whose resistance is well under the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Register clock pins may see 60 ps at the typical corner. The tree aims at
# 50 ps at the slow one, which leaves room for routing.
set_max_transition -clock_path 50 [all_clocks]

source [file join [file dirname [info script]] sram_clocks.tcl]

# The scan_en tree is built again on the placed flops. Its nets were held
# through placement, and hold repair may now add buffers to them, while the
# tree's own buffers stay as built.
source [file join [file dirname [info script]] scan_en_tree.tcl]
detailed_placement
foreach net [$block getNets] {
    if {[string match scan_en_* [$net getName]]} { $net setDoNotTouch 0 }
}
