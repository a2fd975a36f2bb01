# ==============================================================================
#  change_timing.tcl  Extracted timing through the nets of a change
# ==============================================================================
# TIMING_NETS names a file of nets. A net that the DEF lacks is reported as
# absent, since the base has no net of a new connection.
source [file join [file dirname [info script]] routed_timing.tcl]

set nets [open $::env(TIMING_NETS)]
set report [open ${out}_nets.txt w]
foreach name [split [string trim [read $nets]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $report [format "%-5s %-2s %-40s absent" $mode $corner $name]
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set setup ""
    set hold  ""
    foreach pin $loads {
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            if {[set $kind] eq "" || $slack < [set $kind]} { set $kind $slack }
        }
    }
    if {$setup eq "" || $hold eq ""} {
        puts $report [format "%-5s %-2s %-40s untimed" $mode $corner $name]
        continue
    }
    puts $report [format "%-5s %-2s %-40s setup worst %7.1f, hold worst %7.1f (ps)" $mode $corner $name $setup $hold]
    report_checks -through $net -path_delay max -fields {slew cap fanout} >> ${out}_nets_path.txt
    report_checks -through $net -path_delay min -fields {slew cap fanout} >> ${out}_nets_hold.txt
}
close $nets
close $report
