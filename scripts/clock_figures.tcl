# ==============================================================================
#  clock_figures.tcl  Insertion delay of the clock trees by sink kind
# ==============================================================================
# Runs in OpenROAD, one corner a session. CLOCK_DEF names the layout,
# CLOCK_SPEF its extraction, CLOCK_CORNER SS or FF and CLOCK_REPORT the report.
# Without CLOCK_SPEF the wires are estimated from placement with the clock wire
# layer of flow/pre_clock_tree.tcl, as the tree stage sees them.

set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_REPORT)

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
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, $::env(CLOCK_SPEF)"
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/rca_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The port budgets set loads after the first arrival was asked for, so the
# parasitics are read again to reach the reduced models.
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------
proc sink_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return "SRAM" }
    if {[string match ICG* [$master getName]]} { return "clock gate" }
    return "register"
}

proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Cells from the clock port to a net: buffers, inverters and clock gates.
proc net_level {net} {
    global levels
    set name [$net getName]
    if {[dict exists $levels $name]} { return [dict get $levels $name] }
    set driver [$net getFirstOutput]
    set level 0
    if {$driver ne "NULL"} {
        set input [clock_input [$driver getInst]]
        if {$input ne "NULL"} { set level [expr {[net_level $input] + 1}] }
    }
    dict set levels $name $level
    return $level
}
set levels [dict create]

# Each net's wire length is read from the file that report_wire_length
# writes, because its log line stops after 1,000 nets (GRT-0240), which the
# six-lane tree passes.
set buffers [dict create]
set wire 0
set clock_nets 0
set unrouted {}
set wire_file [file rootname $out]_wire.txt
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    if {[$net getWire] ne "NULL"} {
        file delete $wire_file
        sta::with_output_to_variable ignored \
            [list report_wire_length -net [$net getName] -detailed_route -file $wire_file]
        set lengths {}
        if {[file exists $wire_file]} {
            set handle [open $wire_file]
            foreach line [split [read $handle] "\n"] {
                if {[regexp {^drt: \S+ (\S+)} $line -> microns]} { lappend lengths $microns }
            }
            close $handle
        }
        if {[llength $lengths] != 1 || ![string is double -strict [lindex $lengths 0]]} {
            error "unparsed wire length of [$net getName] in $wire_file"
        }
        set wire [expr {$wire + [lindex $lengths 0]}]
    } elseif {[llength [$net getITerms]] > 1} {
        lappend unrouted [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    dict incr buffers [$master getName]
}

if {[info exists ::env(CLOCK_SPEF)] && [llength $unrouted] > 0} {
    error "[llength $unrouted] clock nets have no wires in $::env(CLOCK_DEF), such as [lindex $unrouted 0]"
}

# ------------------------------------------------------------------------------
#  Parasitics coverage
# ------------------------------------------------------------------------------
# Every clock net must be annotated: a SPEF of another layout, or a cut one,
# leaves nets on wire load estimates without an error from the reader.
if {[info exists ::env(CLOCK_SPEF)]} {
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "unparsed annotation report:\n$report"
    }
    puts "annotation: $missing unannotated and $partial partly unannotated drivers"
    set clock_missing {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 $slash-1]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $name 0 $slash-1]]] }
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name $slash+1 end]]
            if {$iterm eq "NULL"} { error "unparsed line of the annotation report: $line" }
            set net [$iterm getNet]
        } elseif {[$block findBTerm $name] ne "NULL"} {
            set net [[$block findBTerm $name] getNet]
        } else {
            error "unparsed line of the annotation report: $line"
        }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend clock_missing [$net getName] }
    }
    if {[llength $clock_missing] > 0 || $partial > 0} {
        error "$::env(CLOCK_SPEF) misses [llength $clock_missing] clock nets ([lrange $clock_missing 0 4])\
               and leaves $partial drivers partly unannotated"
    }
}

# ------------------------------------------------------------------------------
#  Insertion delay by sink
# ------------------------------------------------------------------------------
# The earliest figure takes the early derate, the mean and latest the late one.
set sinks_out [open [file rootname $out]_sinks.txt w]
puts $sinks_out [format "%-5s %-10s %-60s %-28s %9s %9s %5s %8s %8s" \
    Clock Kind Pin Master X Y Level Early Late]
set expected {clk {register "clock gate" SRAM} hclk {register "clock gate"}}
set figures {}
set untimed {}
foreach clock [dict keys $expected] {
    set sinks [dict create]
    foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock==1"] {
        if {$clock ni [lmap object [get_property $pin clocks] { get_name $object }]} continue
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            lappend untimed $name
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set kind [sink_kind $inst]
        set level [net_level [$iterm getNet]]
        lassign [$inst getLocation] x y
        puts $sinks_out [format "%-5s %-10s %-60s %-28s %9.3f %9.3f %5d %8.1f %8.1f" $clock [string map {" " _} $kind] \
            $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $level $early $late]
        dict lappend sinks $kind [list $early $late $level]
    }
    foreach kind [dict get $expected $clock] {
        if {![dict exists $sinks $kind]} { error "no $kind of $clock has a clock arrival" }
        set rows [dict get $sinks $kind]
        set lates [lmap row $rows { lindex $row 1 }]
        set levels_of [lmap row $rows { lindex $row 2 }]
        lappend figures [list $clock $kind [llength $rows] \
            [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] \
            [expr {[tcl::mathop::+ {*}$lates] / [llength $rows]}] \
            [tcl::mathfunc::max {*}$lates] \
            [tcl::mathfunc::min {*}$levels_of] [tcl::mathfunc::max {*}$levels_of]]
    }
}
close $sinks_out
if {[llength $untimed] > 0} {
    error "[llength $untimed] clock pins have no arrival, such as [lindex $untimed 0]"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set report [open $out w]
puts $report "Design      [$block getName]"
puts $report "Layout      $::env(CLOCK_DEF)"
puts $report "Corner      $corner"
puts $report "Parasitics  $parasitics"
if {[info exists ::env(CLOCK_SPEF)]} {
    puts $report [format "Clock nets  %d, %.1f um of routed wire" $clock_nets $wire]
} else {
    puts $report "Clock nets  $clock_nets, not routed"
}
puts $report "Tree cells  [tcl::mathop::+ 0 {*}[dict values $buffers]]"
foreach master [lsort [dict keys $buffers]] {
    puts $report [format "  %-22s %5d" $master [dict get $buffers $master]]
}

puts $report [format "\n%-5s %-11s %6s %8s %8s %8s %8s %7s" Clock Sinks Count Earliest Mean Latest Spread Levels]
foreach row $figures {
    lassign $row clock kind count earliest mean latest low high
    puts $report [format "%-5s %-11s %6d %8.1f %8.1f %8.1f %8.1f %3d-%-3d" $clock $kind $count \
        $earliest $mean $latest [expr {$latest - $earliest}] $low $high]
}
close $report

# ------------------------------------------------------------------------------
#  Skew of every clock
# ------------------------------------------------------------------------------
report_clock_skew -setup -include_internal_latency -digits 1 >> $out
report_clock_skew -hold -include_internal_latency -digits 1 >> $out
puts [exec cat $out]
