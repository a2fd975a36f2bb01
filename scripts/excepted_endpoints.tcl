# ==============================================================================
#  excepted_endpoints.tcl  Endpoints under timing exceptions in one view
# ==============================================================================
# Runs in OpenROAD. ENDPOINTS_DEF names the final DEF, ENDPOINTS_MODE is func
# or shift, ENDPOINTS_CORNER SS or FF, and ENDPOINTS_OUT the list written.

set mode   $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ENDPOINTS_DEF)

# ------------------------------------------------------------------------------
#  Exceptions as read
# ------------------------------------------------------------------------------
# The exception commands are wrapped while the SDC is read, so that each
# exception keeps its file, line and arguments. A line of a file that the SDC
# sources carries its own frame, and a line that read_sdc reads itself is
# the reader's current line.
set exceptions {}

proc record_exception {command arguments} {
    set caller [info frame -2]
    if {[dict exists $caller file]} {
        set file [dict get $caller file]
        set line [dict get $caller line]
    } else {
        set file [info script]
        set line $::sta::include_line
    }
    set file [string map [list [pwd]/ ""] [file normalize $file]]
    lappend ::exceptions [dict create command $command arguments $arguments file $file line $line]
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command $exception_commands {
    rename ::$command ::sdc_$command
    proc ::$command {args} "record_exception $command \$args\nuplevel 1 ::sdc_$command \$args"
}

set ::clock_tree_built 1
read_sdc constraints/rca_$mode.sdc
set_propagated_clock [all_clocks]

foreach command $exception_commands {
    rename ::$command ""
    rename ::sdc_$command ::$command
}

# ------------------------------------------------------------------------------
#  Comments above each exception
# ------------------------------------------------------------------------------
# Code lines between the exception and its comment are passed over, and so is
# a comment inside a sibling block, which is indented deeper than the block
# that holds the exception.
proc comment_above {file line} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set depth [string length [lindex [regexp -inline {^\s*} [lindex $lines [expr {$line - 1}]]] 0]]
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [lindex $lines $index]
        set indent [string length [lindex [regexp -inline {^\s*} $text] 0]]
        set trimmed [string trim $text]
        if {$trimmed eq "" || [string match "#*--*" $trimmed] || [string match "#*==*" $trimmed]} {
            if {[llength $comment]} break
            if {$trimmed ne ""} break
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            if {$indent > $depth} continue
            set comment [linsert $comment 0 [string trim [string range $trimmed 1 end]]]
            continue
        }
        if {[llength $comment]} break
        if {$indent < $depth} { set depth $indent }
    }
    join $comment " "
}

# ------------------------------------------------------------------------------
#  Endpoints of each exception
# ------------------------------------------------------------------------------
# A bound or multicycle path is found as it is timed. A false path is taken
# out for the search and set again, because the timer does not search it.
proc exception_checks {command arguments} {
    set setup [expr {"-setup" in $arguments}]
    set hold  [expr {"-hold" in $arguments}]
    switch $command {
        set_max_delay       { return setup }
        set_min_delay       { return hold }
        set_multicycle_path { return [expr {$hold ? "hold" : "setup"}] }
        set_false_path {
            if {$setup && !$hold} { return setup }
            if {$hold && !$setup} { return hold }
            return {setup hold}
        }
    }
}

proc path_selection {arguments} {
    set selection {}
    set keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
    foreach {key} $keys {
        foreach index [lsearch -all -exact $arguments $key] {
            lappend selection $key [lindex $arguments [expr {$index + 1}]]
        }
    }
    return $selection
}

proc selection_text {selection} {
    set words {}
    foreach {key objects} $selection {
        set names {}
        foreach object $objects {
            if {[catch {get_full_name $object} name]} { set name [get_name $object] }
            lappend names $name
        }
        if {[llength $names] > 2} {
            set names [list [lindex $names 0] and [expr {[llength $names] - 1}] more]
        }
        lappend words [string range $key 1 end] {*}$names
    }
    join $words " "
}

set listing [open $::env(ENDPOINTS_OUT) w]
puts $listing "# mode $mode, corner $corner, DEF $::env(ENDPOINTS_DEF)"

set number 0
foreach exception $exceptions {
    incr number
    set command   [dict get $exception command]
    set arguments [dict get $exception arguments]
    set selection [path_selection $arguments]
    set checks    [exception_checks $command $arguments]
    set source    "[dict get $exception file]:[dict get $exception line]"
    puts $listing [join [list exception $number $command $source [selection_text $selection] \
        [comment_above [dict get $exception file] [dict get $exception line]]] \t]

    if {$command eq "set_false_path"} {
        unset_path_exceptions {*}$selection {*}[lsearch -all -inline -regexp $arguments {^-(setup|hold)$}]
    }
    foreach check $checks {
        set delay [dict get {setup max hold min} $check]
        set ends [find_timing_paths {*}$selection -path_delay $delay -unconstrained \
            -group_path_count 10000000 -endpoint_path_count 1]
        set starts [dict create]
        foreach end $ends {
            dict set starts [get_full_name [$end pin]] [get_full_name [[[$end path] start_path] pin]]
        }
        foreach pin [lsort [dict keys $starts]] {
            puts $listing [join [list $check $number $pin [dict get $starts $pin]] \t]
        }
        puts [format "%-5s %-2s %-5s exception %-2d %-20s %-28s %6d endpoints" $mode $corner $check \
            $number $command $source [dict size $starts]]
    }
    if {$command eq "set_false_path"} {
        set_false_path {*}$arguments
    }
}
close $listing
