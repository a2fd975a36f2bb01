# ==============================================================================
#  worst_paths.tcl  Worst setup paths with their clock arrivals
# ==============================================================================
# Runs in OpenROAD, one mode and corner a session, on the design, parasitics
# and constraints of flow/routed_timing.tcl. The WORST_COUNT worst paths, one
# an endpoint, go to TIMING_OUT.paths.txt.

package require json

source flow/routed_timing.tcl

# WORST_TO, where given, names a file of endpoint pins, so that the same
# endpoints can be compared on two layouts.
set count $::env(WORST_COUNT)
set to {}
if {[info exists ::env(WORST_TO)] && $::env(WORST_TO) ne ""} {
    set file [open $::env(WORST_TO)]
    set to [list -to [get_pins [split [string trim [read $file]] "\n"]]]
    close $file
    set count [llength [lindex $to 1]]
}
report_checks -path_delay max {*}$to -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format json \
    > $out.paths.json
# The timer's warnings land in the same file, ahead of the report.
set file   [open $out.paths.json]
set text   [read $file]
close $file
set checks [dict get [json::json2dict [string range $text [string first "\{\"checks\"" $text] end]] checks]
if {[llength $checks] < $count} {
    error "worst_paths.tcl: $count paths asked for, [llength $checks] found"
}

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------
# The report gives the clock pins and the pessimism removal, but only four
# digits of each time, so the times come from the path ends and the pins.
# Times are in ps. The launch arrival takes the late derate and the capture
# arrival the early one, each at the register's clock pin and without the
# edge time. A port has no clock path and reads 0.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# The path ends are read out at once, since a later query of a pin's arrival
# frees them.
set ends [dict create]
foreach end [find_timing_paths -path_delay max {*}$to -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set ends [get_full_name [$end pin]] [list [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
        [ps [$end margin]] [ps [$end slack]]]
}

proc clock_arrival {check key pin derate} {
    if {[dict exists $check $key] && [llength [dict get $check $key]] > 0} {
        set clock_pin [dict get [lindex [dict get $check $key] end] pin]
        set edge [expr {[dict get $check [string map {_path _edge} $key]] eq "fall" ? "fall" : "rise"}]
        return [ps [sta::time_ui_sta [get_property [get_pins $clock_pin] arrival_${derate}_$edge]]]
    }
    if {[llength [get_ports -quiet $pin]] == 1} {
        return 0.0
    }
    error "worst_paths.tcl: the path to [dict get $check endpoint] has no $key"
}

set table [open $out.paths.txt w]
puts $table [format "# %s %s, %s" $mode $corner $::env(TIMING_DEF)]
puts $table [format "%-4s %7s %7s %7s %7s %6s %6s %6s  %s" \
    rank slack launch capture data setup crpr uncert "startpoint -> endpoint"]
set rank 0
set sorted [lsort -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $checks]
foreach check [lrange $sorted 0 [expr {$count - 1}]] {
    incr rank
    set finish [dict get $check endpoint]
    if {![dict exists $ends $finish]} {
        error "worst_paths.tcl: no path end for $finish"
    }
    lassign [dict get $ends $finish] arrival required setup slack
    set clock    [get_clocks [dict get $check target_clock]]
    set period   [ps [sta::time_ui_sta [get_property $clock period]]]
    set launch   [clock_arrival $check source_clock_path [dict get $check startpoint] max]
    set capture  [clock_arrival $check target_clock_path $finish min]
    set crpr     [ps [dict get $check crpr]]
    set uncertainty [expr {$period + $capture + $crpr - $setup - $required}]
    puts $table [format "%-4d %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f  %s -> %s" $rank $slack $launch $capture \
        [expr {$arrival - $launch}] $setup $crpr $uncertainty [dict get $check startpoint] $finish]
}
close $table
