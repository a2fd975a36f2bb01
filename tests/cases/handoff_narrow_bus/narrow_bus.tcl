# ==============================================================================
#  narrow_bus.tcl  LEF abstract with fft_tdata one bit short
# ==============================================================================
# Usage: tclsh narrow_bus.tcl GOOD.lef BAD.lef

lassign $argv good bad
set pin {fft_tdata[95]}

set input  [open $good]
set output [open $bad w]
set dropped 0
set inside  0
while {[gets $input line] >= 0} {
    if {[string trim $line] eq "PIN $pin"} {
        set inside 1
        incr dropped
    }
    if {!$inside} { puts $output $line }
    if {$inside && [string trim $line] eq "END $pin"} { set inside 0 }
}
close $input
close $output

if {$dropped != 1} {
    puts stderr "found $pin $dropped times in $good"
    exit 1
}
