# ==============================================================================
#  sram_clocks.tcl  SRAM clock gates beside their clock pins
# ==============================================================================
# Every SRAM is clocked through a clock gate whose net reaches no flop. The
# gate is a sink of the register tree, so the SRAM sees the leaves' latency
# plus the gate's delay. An SRAM clock pin on a net with flops would get a
# macro tree of its own from the tree builder, which clocks it well before
# the flops, so it stops the flow.

set block [ord::get_db_block]
set gap   [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match ICG* [$master getName]]} { set gate [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
            utl::error FLW 940 "[$inst getName]: the clock net [$net getName] also reaches flops"
        }
    }
    if {$gate eq ""} {
        utl::error FLW 942 "[$inst getName]: the clock net [$net getName] has no clock gate"
    }

    # A gate of one SRAM alone (each store bank) is placed beside its clock
    # pin, on the pin's side of the macro. The gate of the L-LTF column stays
    # where placement put it, among its three macros.
    if {[llength [$net getITerms]] != 2} continue
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set gate_x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
        set gate_x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    utl::info FLW 943 [format "%s beside %s at %.2f %.2f um" [$gate getName] [$inst getName] \
        [expr {double($gate_x) / [$block getDbUnitsPerMicron]}] [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]]
}
