# ==============================================================================
#  scan_stitch.tcl  Scan chains by location and scan_en buffer tree
# ==============================================================================

source [file join [file dirname [info script]] scan_domains.tcl]

# The pins are fixed at the floorplan, so the flow skips its placement without
# ports. This one gives the flops the places by which the chains are cut.
if {![all_pins_placed] || [[lindex [[ord::get_db_block] getInsts] 0] getPlacementStatus] eq "NONE"} {
    global_placement -density [place_density_with_lb_addon] -overflow 0.3
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Flops by clock domain
# ------------------------------------------------------------------------------
set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_domains::clock_of $inst]
    if {![dict exists $domains $clock]} { utl::error FLW 920 "[$inst getName]: no clock port reaches the flop" }
    dict lappend domains $clock [list $inst {*}[centre $inst]]
}
set total [expr {[llength [dict get $domains clk]] + [llength [dict get $domains hclk]]}]
set chain_count 16
set hclk_chains [expr {max(1, round(double($chain_count) * [llength [dict get $domains hclk]] / $total))}]
set counts [list clk [expr {$chain_count - $hclk_chains}] hclk $hclk_chains]

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------
# Each part is walked in bands of 20 rows, east and west by turns. QN feeds
# the next SI, so every chain inverts at each flop.
set band [expr {20 * 0.27 * $dbu}]
set index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach clock {clk hclk} {
    foreach part [split_by_place [dict get $domains $clock] [dict get $counts $clock]] {
        set keyed [lmap point $part {
            lassign $point flop x y
            set row [expr {int($y / $band)}]
            list $flop [expr {$row * 1.0e9 + ($row % 2 ? -$x : $x)}]
        }]
        set order [lsort -real -index 1 $keyed]
        set flops [lmap point $order { lindex $point 0 }]

        # No chain ends on a synchronizer's first stage, whose output must
        # reach nothing but the next stage and the chain.
        set last [expr {[llength $flops] - 1}]
        for {set k $last} {$k > 0 && [scan_domains::is_first_stage [lindex $flops $k]]} {incr k -1} {}
        if {$k != $last} {
            set flops [concat [lrange $flops 0 $k-1] [lrange $flops $k+1 end] [list [lindex $flops $k]]]
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $net
        }
        set position 0
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
                $output connect $net
            }
            incr position
        }

        # The RTL ties scan_out low. The tie cell goes once nothing else reads it.
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {![llength $loads]} {
                foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tied
            } elseif {[string match scan_out* [$tied getName]]} {
                # Other constants share the tie. The net gives up the port's
                # name, or a written netlist shows that port with two drivers.
                $tied rename "scan_tie"
            }
        }
        puts $report [format "%2d %-4s %6d flops, first %s, last %s" $index $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
}
close $report
utl::info FLW 921 "$index scan chains stitched"

# ------------------------------------------------------------------------------
#  scan_en buffer tree
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_en_tree.tcl]
