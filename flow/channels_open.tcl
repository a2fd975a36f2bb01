# ==============================================================================
#  channels_open.tcl  Store pin channels opened for repair
# ==============================================================================
# The channels between the facing banks of the store keep logic out through
# detailed placement as hard blockages over their rows (flow/channels_close.tcl).
# From the repair after placement on, buffers of the banks' own pins belong
# there, so those blockages become soft, which legalization does not read.
set block  [ord::get_db_block]
set banks  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set opened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set channel 0
    foreach west $banks {
        foreach east $banks {
            if {[lindex $west 2] < [lindex $east 0] && [$box xMin] > [lindex $west 2] && [$box xMax] < [lindex $east 0] &&
                [$box yMin] == [lindex $west 1] && [$box yMax] == [lindex $west 3]} {
                set channel 1
            }
        }
    }
    if {$channel} {
        $blockage setSoft
        incr opened
    }
}
if {$opened != 2} { utl::error FLW 935 "expected two store pin channels, opened $opened" }
utl::info FLW 936 "$opened store pin channels opened for repair"
