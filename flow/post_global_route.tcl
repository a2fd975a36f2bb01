# ==============================================================================
#  post_global_route.tcl  Global routing of the repaired netlist
# ==============================================================================

# The repairs after global routing add hold buffers and route only their
# nets, without the congestion iterations. Every net is routed again here, so
# that the guides of detailed routing and the last congestion report belong
# to the repaired netlist.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -congestion_report_file $report -congestion_iterations 30 -verbose

# The router writes no report when nothing overflows; the gate then reads an
# empty one.
close [open $report a]
