# ==============================================================================
#  sram_clocks.tcl  SRAM clock pins off the tree builder's macro tree
# ==============================================================================
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well before the flops. Clock pins that share a net with flops
# leave it here and join the leaf of the nearest such flop after the tree is
# built (clock_tree.tcl).

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    # The L-LTF macros have a clock gate of their own, whose net reaches no
    # flop. The gate is a sink of the register tree, so that net stays.
    if {![llength $flops]} continue
    lappend ::sram_clock_pins [list $pin $flops]
    $pin disconnect
}
