# ==============================================================================
#  scan_en_tree.tcl  scan_en buffer tree built by place
# ==============================================================================

# scan_en gets its own tree, built here by place: leaf buffers of at most 24
# loads, then levels of at most 12 strong buffers, and one root buffer beside
# the pin that drives the last eight or fewer. The buffers keep dont_touch to
# the end, since repair would rebuild the tree as a long chain of inverter
# pairs. The port's net is held to the end too, and the others through
# placement only, after which they take hold buffers. The tree is built after
# the first placement for the placer's timing, and again on the placed flops
# before the clock tree, since the flops move in between.
source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set root  [$block findNet scan_en]
$root setDoNotTouch 0

# ------------------------------------------------------------------------------
#  Old tree
# ------------------------------------------------------------------------------
set old_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] scan_en_buffer_*]
foreach name $old_buffers {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        if {[string match scan_en_buffer_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $root
    }
}
foreach name $old_buffers {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
#  Levels
# ------------------------------------------------------------------------------
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[centre [$iterm getInst]]] }
}
set level   0
set tree    {}
while {[llength $loads] > 8} {
    set fanout [expr {$level == 0 ? 24 : 12}]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    set parts  [split_by_place $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]]
    set next   {}
    set count  0
    foreach part $parts {
        set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$count]
        set net    [odb::dbNet_create $block scan_en_${level}_$count]
        foreach point $part {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        lappend tree $buffer $net
        set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / [llength $part]}]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr count
    }
    set loads $next
    incr level
}

# ------------------------------------------------------------------------------
#  Root
# ------------------------------------------------------------------------------
# The root stands beside the pin on the south edge.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] scan_en_buffer_root]
set root_net    [odb::dbNet_create $block scan_en_root]
foreach point $loads {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $root_net
}
[$root_buffer findITerm Y] connect $root_net
[$root_buffer findITerm A] connect $root
$root_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2 * $dbu)}]
$root_buffer setPlacementStatus PLACED
lappend tree $root_buffer $root_net $root
foreach object $tree { $object setDoNotTouch 1 }
global_connect
utl::info FLW 922 "scan_en tree of [expr {$level + 1}] levels, [expr {[llength $tree] / 2}] buffers"
