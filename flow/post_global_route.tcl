# ==============================================================================
#  post_global_route.tcl  Global routing of the repaired netlist
# ==============================================================================

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
    set iterms [[$bterm getNet] getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
    }
}
if {[llength $bare]} {
    utl::error FLW 951 "[llength $bare] ports reach more than their port buffer: [lrange $bare 0 9]"
}

# ------------------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------------------
# The repairs after global routing add hold buffers and route only their
# nets, without the congestion iterations. Every net is routed again here, so
# that the guides of detailed routing and the last congestion report belong
# to the repaired netlist.

# The first route's markers stay in the database and would be written into
# this route's report, so they go first.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -congestion_report_file $report -congestion_iterations 30 -verbose

# The router writes no report when nothing overflows; the gate then reads an
# empty one.
close [open $report a]
