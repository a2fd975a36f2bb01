# ==============================================================================
#  scan_domains.tcl  Clock domain and synchronizer queries on odb
# ==============================================================================

namespace eval scan_domains {
    variable traced
    array set traced {}

    # The port or cell that drives a net, seen through buffers, inverters and
    # the clock pin of clock gates.
    proc source_of {net} {
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm; break }
            }
            if {$driver eq ""} { return {none {}} }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set inputs [lmap iterm [$inst getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : [continue]}
                }]
                if {[llength $inputs] != 1} { return [list cell $inst] }
                set net [[lindex $inputs 0] getNet]
            } else {
                return [list cell $inst]
            }
        }
        return {none {}}
    }

    proc is_flop {inst} {
        regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
    }

    # Name of the clock port that reaches the flop, or empty.
    proc clock_of {inst} {
        variable traced
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { return "" }
        set key [$net getName]
        if {![info exists traced($key)]} {
            lassign [source_of $net] kind object
            set traced($key) [expr {$kind eq "port" ? $object : ""}]
        }
        return $traced($key)
    }

    # A synchronizer's first stage takes its D from an asynchronous reset
    # input or from a flop of the other clock.
    proc is_first_stage {inst} {
        lassign [source_of [[$inst findITerm D] getNet]] kind object
        if {$kind eq "port"} { return [expr {$object in {rst_n hresetn}}] }
        if {$kind eq "cell" && [is_flop $object]} {
            return [expr {[clock_of $object] ne [clock_of $inst]}]
        }
        return 0
    }
}

# ------------------------------------------------------------------------------
#  Places
# ------------------------------------------------------------------------------
# Splits {item x y} points into parts of equal size by cuts across the longer side.
proc split_by_place {points parts} {
    if {$parts <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $points]
    set west_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $points]) * $west_parts / $parts)}]
    concat [split_by_place [lrange $sorted 0 $cut-1] $west_parts] \
           [split_by_place [lrange $sorted $cut end] [expr {$parts - $west_parts}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
