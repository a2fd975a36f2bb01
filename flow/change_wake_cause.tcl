# ==============================================================================
#  change_wake_cause.tcl  WAKE_CAUSE wired from the spares
# ==============================================================================

# The connections come from scripts/wake_cause_change.py, which picks the
# spares, the tapped nets and the scan links on the routed base.
set edits [open $::env(CHANGE_DIR)/edits.txt]
set count 0
while {[gets $edits line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line]
    switch -- [lindex $fields 0] {
        net {
            change_net [lindex $fields 1]
        }
        connect {
            lassign $fields - inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net  [$block findNet $net_name]
            if {$inst eq "NULL"} { utl::error FLW 980 "no cell $inst_name" }
            if {$net eq "NULL"}  { utl::error FLW 980 "no net $net_name" }
            change_connect $inst $pin $net
        }
        default {
            utl::error FLW 980 "unread line in the edits: $line"
        }
    }
    incr count
}
close $edits
utl::info FLW 981 "$count edits applied"

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port, and written as the base's chain report is.
set base_chains [open $::env(CHANGE_BASE_CHAINS)]
set domains [dict create]
while {[gets $base_chains line] >= 0} {
    if {[regexp {^\s*(\d+)\s+(clk|hclk)\s} $line -> index domain]} { dict set domains $index $domain }
}
close $base_chains

# The scan input of the next flop, through the buffers and inverter pairs
# that repair put on the link
proc next_flop {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "A" && $depth < 16 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$depth + 1}]
            }
        }
    }
    if {[llength $found] > 1} { utl::error FLW 982 "[$net getName] reaches [llength $found] scan inputs" }
    return [lindex $found 0]
}

# The scan_out port behind a net, through its port buffer
proc scan_port {net} {
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $depth < 16 && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$depth + 1}]
            }
        }
    }
    return ""
}

set report [open $::env(CHANGE_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $domains]] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops [$flop getName]
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 5000} { utl::error FLW 982 "chain $index does not end" }
    }
    set port [scan_port $net]
    if {$port ne "scan_out\[$index\]"} { utl::error FLW 982 "chain $index ends at [$net getName], not at scan_out\[$index\]" }
    puts $report [format "%2d %-4s %4d flops, first %s, last %s" $index [dict get $domains $index] [llength $flops] \
        [lindex $flops 0] [lindex $flops end]]
}
close $report
utl::info FLW 983 "scan chains written to $::env(CHANGE_DIR)/scan_chains.txt"
