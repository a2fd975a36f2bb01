# ==============================================================================
#  port_buffers.tcl  Port buffers held through repair
# ==============================================================================

# Every signal port gets one buffer before global placement, and the scan_en
# tree's root serves that port. Timing-driven placement and timing repair
# would replace some of them or buffer ahead of them, so each port's net is
# marked dont_touch to the end. The buffer itself may still be sized, and hold
# repair makes some of them delay cells.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
    set iterms [[$bterm getNet] getITerms]
    if {![llength $iterms]} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] != 1 || ![string match BUF* [$master getName]]} {
        utl::error FLW 930 "port [$bterm getName] meets [llength $iterms] pins, not one buffer ([$master getName])"
    }
    [$bterm getNet] setDoNotTouch 1
    incr held
}
utl::info FLW 931 "$held port buffers held"
