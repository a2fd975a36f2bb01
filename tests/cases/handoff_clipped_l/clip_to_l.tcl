# ==============================================================================
#  clip_to_l.tcl  LEF abstract with obstructions clipped to the L
# ==============================================================================
# Usage: tclsh clip_to_l.tcl GOOD.lef BAD.lef

lassign $argv good bad

set input [open $good]
set text  [read $input]
close $input

# Box and inner corner of the L
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} { error "no SIZE in $good" }
if {![regexp {LAYER OVERLAP ;\s+POLYGON\s+([^;]+);} $text -> outline]} { error "no OVERLAP outline in $good" }
foreach {x y} $outline {
    if {$x != 0 && $x != $width && $y != 0 && $y != $height} { set corner [list $x $y] }
}
lassign $corner corner_x corner_y
set arms [list [list 0 0 $width $corner_y] [list 0 $corner_y $corner_x $height]]

proc clip {rect arm} {
    lassign $rect x0 y0 x1 y1
    lassign $arm ax0 ay0 ax1 ay1
    set x0 [expr {max($x0, $ax0)}]
    set y0 [expr {max($y0, $ay0)}]
    set x1 [expr {min($x1, $ax1)}]
    set y1 [expr {min($y1, $ay1)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    list $x0 $y0 $x1 $y1
}

set output [open $bad w]
set in_obs 0
set clipped 0
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        foreach arm $arms {
            set piece [clip [list $x0 $y0 $x1 $y1] $arm]
            if {$piece ne ""} { puts $output "${indent}RECT  [join $piece] ;" }
        }
        incr clipped
        continue
    }
    puts $output $line
}
close $output

if {!$clipped} {
    puts stderr "no obstruction in $good"
    exit 1
}
