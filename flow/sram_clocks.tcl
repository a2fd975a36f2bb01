# ==============================================================================
#  sram_clocks.tcl  SRAM clock pins off the tree builder's macro tree
# ==============================================================================
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well before the flops. Their clock pins leave their net here,
# with the flops that shared it, and join the leaf of the nearest such flop
# after the tree is built (clock_tree.tcl).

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
    if {![llength $flops]} { utl::error FLW 940 "[$inst getName]: no flop shares the clock net [$net getName]" }
    lappend ::sram_clock_pins [list $pin $flops]
    $pin disconnect
}
