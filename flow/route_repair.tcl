# ==============================================================================
#  route_repair.tcl  Timing repair on the extracted routed design
# ==============================================================================
# The routed wires are extracted in OpenROAD, as sign-off extracts them, and
# the repair works on those parasitics with ROUTED_SETUP_MARGIN (ps) of setup
# slack and ROUTED_HOLD_MARGIN (ps) of hold slack in hand. Only the nets of
# new, resized or moved cells are routed again.
set block [ord::get_db_block]
set here  [file dirname [info script]]

proc extract_routes {name} {
    set def  $::env(RESULTS_DIR)/$name.def
    set spef $::env(RESULTS_DIR)/$name.spef
    write_def $def
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -threads 1 -exit $::route_repair_dir/extract.tcl \
        > $::env(LOG_DIR)/$name.log 2>@1
    if {![file exists $spef]} { error "the extraction wrote no $spef" }
    read_spef $spef
    file delete $def
}
set ::route_repair_dir $here

proc routed_summary {label} {
    puts [format "%s: setup worst %.1f, total %.1f, hold worst %.1f (ps, slow and fast corners)" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# ------------------------------------------------------------------------------
#  Extraction of the detailed routes
# ------------------------------------------------------------------------------
extract_routes 5_2_extract

# The written constraints hold the port registers that stood at the mean
# clock arrival when the tree was built. The routes and the hold buffers move
# that mean, so the flow's constraints are read again, and the port budgets
# take the register at the mean arrival of the routed tree, as sign-off's
# do. On route_run26 the repair read +29.2 ps with the old registers, and the
# routed design +20.6 ps on an FFT input. The budgets set loads after the
# first arrival was asked for, so the parasitics are read again as well.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
read_spef $::env(RESULTS_DIR)/5_2_extract.spef
routed_summary "detailed routes"

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# A repair works on the extracted routes. The nets of each new, resized or
# moved cell are then routed again, and the routes extracted.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

proc route_changed_cells {before label} {
    set changed {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed [$net getName] $net }
        }
    }
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "$label: [dict size $changed] nets of $cells new, resized or moved cells routed again"
    global_route -end_incremental
    detailed_route {*}$::all_args
}

# Timing
set before [cell_places]
global_route -start_incremental
# Pin swaps and removed buffers would change nets without moving a cell, so
# they are left out. ROUTED_REPAIR_OPTIONS holds the layout tool's own options
# that keep the other cells in place.
set options [expr {[info exists ::env(ROUTED_REPAIR_OPTIONS)] ? $::env(ROUTED_REPAIR_OPTIONS) : ""}]
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_last_gasp -skip_pin_swap \
    -skip_buffer_removal {*}$options -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$options -verbose
detailed_placement
check_placement
route_changed_cells $before "route repair"
extract_routes 5_2_repaired
routed_summary "after the repair"

# Slews and loads, where ROUTED_SLEW_REPAIR is 1 (rca). On run rca_14c ten
# pins missed sign-off's 320 ps slew limit at SS by up to 37 ps, and one of
# them, a store write port buffer that the hold repair had made a delay cell
# (HB1xp67), drove a net that the hold repair had unrouted, so only the
# extraction after its new route shows the miss.
if {$::env(ROUTED_SLEW_REPAIR)} {
    set before [cell_places]
    global_route -start_incremental
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -verbose
    detailed_placement
    check_placement
    route_changed_cells $before "slew repair"
    extract_routes 5_2_slew
    routed_summary "after the slew repair"
}

# ------------------------------------------------------------------------------
#  Threshold recovery
# ------------------------------------------------------------------------------
# Where POWER_RECOVERY is 1 (rca6), the repaired routes are saved as a stage
# of their own and cells with slack to spare take a higher threshold.
if {$::env(POWER_RECOVERY)} {
    write_db $::env(RESULTS_DIR)/5_2_repaired.odb
    source $here/power_recovery.tcl
    routed_summary "after the threshold recovery"
}
