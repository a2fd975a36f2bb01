# ==============================================================================
#  post_global_route.tcl  Global routing of the repaired netlist
# ==============================================================================

# The repairs after global routing add hold buffers and route only their
# nets, without the congestion iterations. Every net is routed again here, so
# that the guides of detailed routing and the last congestion report belong
# to the repaired netlist.
# ------------------------------------------------------------------------------
#  Input buffers
# ------------------------------------------------------------------------------
# Timing repair may take away the buffer of an input port. Each input that
# reaches anything but a buffer or an inverter gets one back.
set block [ord::get_db_block]
set mended 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R
        incr mended
    }
}
if {$mended} {
    global_connect
    detailed_placement
}
utl::info FLW 951 "$mended input ports given a buffer"

# ------------------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -congestion_report_file $report -congestion_iterations 30 -verbose

# The router writes no report when nothing overflows; the gate then reads an
# empty one.
close [open $report a]
