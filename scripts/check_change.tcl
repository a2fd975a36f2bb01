# ==============================================================================
#  check_change.tcl  Guards of a metal-only change against its base
# ==============================================================================
# Usage: tclsh scripts/check_change.tcl BASE.def CHANGED.def TOUCHED_NETS

lassign $argv base_def changed_def touched_file
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# DEF escapes some characters in names, the database does not.
proc plain {name} { string map {\\ ""} $name }

# ------------------------------------------------------------------------------
#  Reading a DEF
# ------------------------------------------------------------------------------
# The die, the rows, the blockages and each statement of the sections below
# are kept as text, by section and name. A section whose count differs from
# its header stops the check, since a cut file would otherwise compare as a
# clean one.
proc read_def {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set sections {COMPONENTS PINS NETS SPECIALNETS}
    set def [dict create outline {} design ""]
    foreach section $sections { dict set def $section [dict create] }
    set file [open $path]
    set section ""
    set other ""
    set statement ""
    while {[gets $file line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^(DIEAREA|ROW) } $line] || ($other eq "BLOCKAGES" && $line ne "END BLOCKAGES")} {
                dict lappend def outline $line
            } elseif {[regexp {^DESIGN (\S+)} $line -> design]} {
                dict set def design $design
            } elseif {[regexp {^(\S+) (\d+) ;} $line -> name count]} {
                if {$name in $sections} {
                    set section $name
                    set expected($section) $count
                } else {
                    set other $name
                }
            } elseif {[regexp {^END } $line]} {
                set other ""
            }
            continue
        }
        if {$line eq "END $section"} {
            set found [dict size [dict get $def $section]]
            if {$found != $expected($section)} {
                error "$path: $found of $expected($section) $section statements read"
            }
            set section ""
            continue
        }
        append statement [string trim $line] " "
        if {[string index [string trimright $line] end] ne ";"} continue
        if {![regexp {^- (\S+)} $statement -> name]} { error "$path: no name in [string range $statement 0 80]" }
        dict set def $section [plain $name] $statement
        set statement ""
    }
    close $file
    if {$section ne "" || $statement ne ""} { error "$path ends inside $section" }
    foreach section $sections {
        if {![info exists expected($section)]} { error "$path has no $section section" }
    }
    if {![llength [dict get $def outline]]} { error "$path has no DIEAREA" }
    return $def
}

proc component {text} {
    if {![regexp {^- \S+ (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $text -> master status x y orient]} {
        error "unplaced component: [string range $text 0 80]"
    }
    list $master "$x $y $orient"
}

set base    [read_def $base_def]
set changed [read_def $changed_def]

if {![file readable $touched_file]} { error "cannot read $touched_file" }
set touched {}
set file [open $touched_file]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} { dict set touched [plain [string trim $line]] 1 }
}
close $file

# ------------------------------------------------------------------------------
#  Outline and pins
# ------------------------------------------------------------------------------
if {[dict get $base design] ne [dict get $changed design]} {
    fail "design [dict get $changed design] is not [dict get $base design]"
}
if {[dict get $base outline] ne [dict get $changed outline]} {
    fail "outline changed: die or rows differ from the base"
}
dict for {name text} [dict get $base PINS] {
    if {![dict exists $changed PINS $name]} {
        fail "pin $name removed"
    } elseif {[dict get $changed PINS $name] ne $text} {
        fail "pin $name changed"
    }
}
foreach name [dict keys [dict get $changed PINS]] {
    if {![dict exists $base PINS $name]} { fail "pin $name added" }
}

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------
# Only a spare may join, since a metal-only change places nothing.
set cells 0
dict for {name text} [dict get $base COMPONENTS] {
    incr cells
    if {![dict exists $changed COMPONENTS $name]} {
        fail "cell $name removed"
        continue
    }
    lassign [component $text] master place
    lassign [component [dict get $changed COMPONENTS $name]] new_master new_place
    if {$new_master ne $master} { fail "cell $name resized from $master to $new_master" }
    if {$new_place ne $place} { fail "cell $name moved from ($place) to ($new_place)" }
}
foreach name [dict keys [dict get $changed COMPONENTS]] {
    if {![dict exists $base COMPONENTS $name] && ![string match spare_* $name]} {
        fail "new cell $name is not a spare"
    }
}

# ------------------------------------------------------------------------------
#  Wires
# ------------------------------------------------------------------------------
# A net counts as changed when its pins or any of its wires differ. The
# supply nets must stay exactly as they were.
set rerouted {}
dict for {name text} [dict get $base NETS] {
    if {[dict exists $changed NETS $name] && [dict get $changed NETS $name] eq $text} continue
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } elseif {![dict exists $changed NETS $name]} {
        fail "net $name removed, which the change does not touch"
    } else {
        fail "wires of net $name changed, which the change does not touch"
    }
}
foreach name [dict keys [dict get $changed NETS]] {
    if {[dict exists $base NETS $name]} continue
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } else {
        fail "new net $name, which the change does not touch"
    }
}
dict for {name text} [dict get $base SPECIALNETS] {
    if {![dict exists $changed SPECIALNETS $name] || [dict get $changed SPECIALNETS $name] ne $text} {
        fail "supply net $name changed"
    }
}

# Layers of the changed wires, old and new
set layers {}
foreach name $rerouted {
    foreach side [list $base $changed] {
        if {![dict exists $side NETS $name]} continue
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [dict get $side NETS $name]] {
            dict set layers $layer 1
        }
    }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
puts "cells compared: $cells, nets touched: [dict size $touched], nets changed: [llength $rerouted]"
puts "changed nets: [lsort $rerouted]"
puts "layers of their wires: [lsort [dict keys $layers]]"
if {[llength $failures]} {
    puts "CHANGE GUARD FAIL: [llength $failures] faults"
    exit 1
}
puts "CHANGE GUARD PASS"
