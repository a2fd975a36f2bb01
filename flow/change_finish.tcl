# ==============================================================================
#  change_finish.tcl  Spliced change checked, filled and saved
# ==============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CHANGE_DIR)/spliced.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Routing checks
# ------------------------------------------------------------------------------
# The scratch route had no violation against the held shapes, which are the
# same as here. The layout tool has no check of a routed design apart from
# routing it, so the rules are judged again at sign-off.
if {![info exists ::env(CHANGE_WIRING)] || ![file exists $::env(CHANGE_WIRING)]} {
    utl::error FLW 979 "no wiring check given"
}
source $::env(CHANGE_WIRING)
set faults [change_wiring_faults]
if {$faults} { utl::error FLW 979 "$faults wiring faults after routing" }

# ------------------------------------------------------------------------------
#  Flags, fill and supplies
# ------------------------------------------------------------------------------
set kept [open $::env(CHANGE_DIR)/dont_touch.txt]
while {[gets $kept line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { utl::error FLW 985 "no $kind $name to keep" }
    $object setDoNotTouch 1
}
close $kept

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
