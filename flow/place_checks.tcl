# ==============================================================================
#  place_checks.tcl  Checks that stop the flow after placement
# ==============================================================================
# Sourced with the placed design and the project's SDC loaded. Appends to the
# list failures.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# check_setup also lists the first scan input pin of each chain, whose only
# constraint in functional mode is the set_max_delay from its scan_in port.
# An endpoint counts as unconstrained only when no timed path reaches it.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {[llength $pins] && [llength $unconstrained] < 50} {
        with_output_to_variable path { report_checks -to $pins -path_delay max -format end }
        if {[regexp {\(MET\)|\(VIOLATED\)} $path]} continue
    }
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set die   [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site  [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend failures "$name reaches into the north-east quarter" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
    if {([$box xMin] - [[$block getCoreArea] xMin]) % [$site getWidth]} { lappend failures "$name is off the site grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_supplies] <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supplies} { lappend failures "$open_supplies unconnected supply pins" }
