# ==============================================================================
#  excepted_difference.tcl  Excepted endpoints of a change against its base
# ==============================================================================
# Usage: tclsh scripts/excepted_difference.tcl BASE_DIR CHANGE_DIR ASSIGNMENT RST
#            BASE_FIGURE CHANGE_FIGURE
# Each folder holds the lists that scripts/excepted_endpoints.tcl wrote for
# every mode and corner.

lassign $argv base_dir change_dir assignment_file rst_file base_expected change_expected
set modes   {func shift}
set corners {SS FF}
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# ------------------------------------------------------------------------------
#  Lists
# ------------------------------------------------------------------------------
# An exception is known by its file and line, which both lists share as long
# as the constraints are the same.
proc read_view {dir mode corner} {
    set path [file join $dir ${mode}_$corner.txt]
    if {![file readable $path]} { error "cannot read $path" }
    set stream [open $path]
    set view [dict create def "" exceptions {} entries {}]
    set numbers [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^# mode \S+, corner \S+, DEF (\S+)} $line -> def]} {
            dict set view def $def
            continue
        }
        set fields [split $line \t]
        if {[lindex $fields 0] eq "exception"} {
            lassign $fields -> number command source paths comment
            dict set numbers $number $source
            dict set view exceptions $source [dict create command $command paths $paths comment $comment]
        } elseif {[lindex $fields 0] in {setup hold}} {
            lassign $fields check number pin start
            dict set view entries [list $check $pin [dict get $numbers $number]] $start
        }
    }
    close $stream
    if {[dict get $view def] eq ""} { error "$path has no header" }
    return $view
}

# Endpoints of one check, each counted once whatever number of exceptions cover it
proc endpoints_of {view check} {
    set pins {}
    foreach key [dict keys [dict get $view entries]] {
        if {[lindex $key 0] eq $check} { lappend pins [lindex $key 1] }
    }
    lsort -unique $pins
}

foreach {name dir} [list base $base_dir change $change_dir] {
    foreach mode $modes {
        foreach corner $corners {
            dict set views $name $mode $corner [read_view $dir $mode $corner]
        }
    }
}

# ------------------------------------------------------------------------------
#  Figure
# ------------------------------------------------------------------------------
# Every mode's endpoints are counted once for setup and once for hold, at one
# corner. The other corner must give the same endpoints.
foreach name {base change} {
    set figure 0
    foreach mode $modes {
        foreach check {setup hold} {
            set slow [endpoints_of [dict get $views $name $mode SS] $check]
            set fast [endpoints_of [dict get $views $name $mode FF] $check]
            if {$slow ne $fast} {
                fail "$name $mode $check: [llength $slow] endpoints at SS and [llength $fast] at FF"
            }
            dict set counts $name $mode $check [llength $slow]
            incr figure [llength $slow]
        }
    }
    dict set figures $name $figure
}

foreach {name expected} [list base $base_expected change $change_expected] {
    set figure [dict get $figures $name]
    puts [format "%-6s excepted endpoints %6d, expected %6d" $name $figure $expected]
    if {$figure != $expected} {
        fail "$name has $figure excepted endpoints, expected $expected"
    }
}

# ------------------------------------------------------------------------------
#  Difference
# ------------------------------------------------------------------------------
# An entry is a check, an endpoint and the exception that covers it. Entries
# that only the change has are new, and entries that only the base has are
# gone.
set new     [dict create]
set removed 0
foreach mode $modes {
    foreach corner $corners {
        set base_entries   [dict get $views base $mode $corner entries]
        set change_entries [dict get $views change $mode $corner entries]
        foreach key [dict keys $change_entries] {
            if {[dict exists $base_entries $key]} continue
            lassign $key check pin source
            dict set new $mode $pin $corner $check $source [dict get $change_entries $key]
        }
        foreach key [dict keys $base_entries] {
            if {[dict exists $change_entries $key]} continue
            fail "$mode $corner: [join $key " "] is excepted in the base only"
            incr removed
        }
    }
}

set new_count 0
foreach mode [dict keys $new] {
    foreach pin [dict keys [dict get $new $mode]] {
        foreach check {setup hold} {
            if {[dict exists $new $mode $pin SS $check]} { incr new_count }
        }
    }
}
set difference [expr {[dict get $figures change] - [dict get $figures base]}]
puts "new excepted endpoints $new_count, gone $removed, figure difference $difference"
if {$new_count - $removed != $difference} {
    fail "the new and gone entries ($new_count, $removed) do not explain the difference $difference"
}
if {$difference != $change_expected - $base_expected} {
    fail "the change adds $difference excepted endpoints, expected [expr {$change_expected - $base_expected}]"
}

# ------------------------------------------------------------------------------
#  Registers of the change
# ------------------------------------------------------------------------------
# The new bits of the status word sit above its 606 bits of release 1.2.
set status_base 606
set registers [dict create]
set stream [open $assignment_file]
while {[gets $stream line] >= 0} {
    if {![regexp {^(cause|held|destination)_(\d)\s+(spare_\S+)\s+SDF} $line -> kind bit spare]} continue
    set register [dict get {
        cause       u_decision.last_cause
        held        u_stat_xfer.held
        destination u_stat_xfer.dst_data
    } $kind]
    if {$kind ne "cause"} { incr bit $status_base }
    dict set registers $spare [dict create register "$register\[$bit\]" kind $kind]
}
close $stream
if {[dict size $registers] != 15} {
    fail "$assignment_file names [dict size $registers] flops of the change, not 15"
}

proc register_of {pin} {
    set instance [file dirname $pin]
    if {[dict exists $::registers $instance]} {
        return [dict get $::registers $instance register]
    }
    return ""
}

# ------------------------------------------------------------------------------
#  Reasons
# ------------------------------------------------------------------------------
# A new endpoint is right under a crossing exception in two cases only: a
# destination bit that captures its held bit, and a scan enable that scan_en
# reaches with its arrival against the other clock in shift. Any other new
# endpoint fails, so that a functional path under an exception is seen.
proc reason_of {mode pin start paths} {
    set end_register   [register_of $pin]
    set start_register [register_of $start]
    if {$mode eq "shift" && [file tail $pin] eq "SE" && $start eq "scan_en"} {
        regexp {^from (\S+) to (\S+)$} $paths -> from to
        return "scan_en's $from arrival at a $to flop, in shift only"
    }
    if {[file tail $pin] eq "D" && [regexp {^u_stat_xfer\.held\[(\d+)\]$} $start_register -> bit]
        && $end_register eq "u_stat_xfer.dst_data\[$bit\]"} {
        return "held bit $bit into its destination copy"
    }
    return ""
}

set exceptions [dict create]
foreach mode $modes {
    foreach corner $corners {
        set exceptions [dict merge $exceptions [dict get $views change $mode $corner exceptions]]
    }
}

set rows {}
set used {}
dict for {mode pins} $new {
    dict for {pin found} $pins {
        set corners_seen [lsort -decreasing [dict keys $found]]
        set first [dict get $found [lindex $corners_seen 0]]
        set lines   {}
        set starts  {}
        set reasons {}
        foreach check {setup hold} {
            set sources {}
            if {[dict exists $first $check]} { set sources [dict keys [dict get $first $check]] }
            foreach source $sources {
                set start  [dict get $first $check $source]
                set reason [reason_of $mode $pin $start [dict get $exceptions $source paths]]
                if {$reason eq ""} {
                    fail "$mode: $pin (from $start) is under $source, which is not a crossing of the change"
                    set reason "not a crossing of the change"
                }
                lappend used $source
                lappend starts $start
                lappend reasons $reason
            }
            lappend lines [expr {[llength $sources] ? [join [lmap source $sources { file tail $source }] ", "] : "none"}]
        }
        set register [register_of $pin]
        if {$register eq ""} { set register "not a flop of the change" }
        lappend rows [list $register $pin $mode [join $corners_seen ", "] {*}$lines \
            [join [lsort -unique $starts] ", "] [join [lsort -unique $reasons] ", "]]
    }
}

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------
proc register_order {row} {
    set name ""
    set bit 0
    regexp {^(\S+)\[(\d+)\]$} [lindex $row 0] -> name bit
    set unit [lsearch {u_decision.last_cause u_stat_xfer.held u_stat_xfer.dst_data} $name]
    format "%d %04d %s %s" $unit $bit [lindex $row 2] [lindex $row 1]
}

proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    join $lines \n
}

proc digest {path} {
    string range [lindex [exec sha256sum $path] 0] 0 7
}

set base_def   [dict get $views base func SS def]
set change_def [dict get $views change func SS def]

set count_rows {}
foreach mode $modes {
    foreach check {setup hold} {
        set before [dict get $counts base $mode $check]
        set after  [dict get $counts change $mode $check]
        lappend count_rows [list $mode $check [grouped $before] [grouped $after] [expr {$after - $before}]]
    }
}
lappend count_rows [list "Figure" "" [grouped [dict get $figures base]] [grouped [dict get $figures change]] $difference]

set exception_rows {}
foreach source [lsort -unique $used] {
    set exception [dict get $exceptions $source]
    lappend exception_rows [list $source [dict get $exception command] [dict get $exception paths] [dict get $exception comment]]
}

set endpoint_rows [lsort -command {apply {{a b} {string compare [register_order $a] [register_order $b]}}} $rows]

set rst [open $rst_file w]
puts $rst [string trim [subst {
..
   ==============================================================================
    [file tail $rst_file]  New endpoints under timing exceptions
   ==============================================================================
   Generated by make excepted-endpoints with scripts/excepted_endpoints.tcl and
   scripts/excepted_difference.tcl. Do not edit.

Release 1.2's final DEF ([file tail $base_def], SHA-256 [digest $base_def]) and release 1.2.1's ([file tail $change_def], SHA-256 [digest $change_def]) were timed with the sign-off constraints of each mode at SS and at FF, without parasitics, which do not change what an exception covers. An endpoint counts once for each check under an exception in each mode, so the figure is the sum of the rows at one corner. FF covers the same endpoints as SS.

The excepted endpoints by mode and check are:

[table {Mode Check {Release 1.2} {Release 1.2.1} New} $count_rows]

The exceptions that cover the new endpoints, with the comment above each line, are:

[table {Line Command Paths Comment} $exception_rows]

Each new endpoint, the lines of its setup and hold exceptions, the start of its worst path and the reason for the exception are:

[table {Register Endpoint Mode Corners Setup Hold {Path from} Reason} $endpoint_rows]
}]]
close $rst
puts "wrote $rst_file"

if {[llength $failures]} {
    puts "EXCEPTED ENDPOINTS FAIL: [llength $failures] faults"
    exit 1
}
puts "EXCEPTED ENDPOINTS PASS: [grouped [dict get $figures base]] and [grouped [dict get $figures change]], $difference new"
