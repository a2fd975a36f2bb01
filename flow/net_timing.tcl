# ==============================================================================
#  net_timing.tcl  Broadcast and stall slack of a placed stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst_path {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths] == 0} { return "none" }
    set path [lindex $paths 0]
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set out [open $::env(EXPORT_DIR)/net_timing_$::env(TIMING_STAGE).txt w]
puts $out "$::env(TIMING_STAGE), placement parasitics, ideal clocks, slow corner, setup slack in ps"

# ------------------------------------------------------------------------------
#  Gram broadcast to each lane
# ------------------------------------------------------------------------------
set broadcast [get_cells {u_gram.bcast_*}]

# Lane pins behind the broadcast registers, through the buffers that
# repair put on the nets
proc lane_loads {pin} {
    set count 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![string match g_lane* [get_full_name $cell]]} {
            incr count [lane_loads $outputs]
        } elseif {[string match g_lane* [get_full_name $cell]]} {
            incr count
        }
    }
    return $count
}
set loads 0
foreach cell $broadcast {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] { incr loads [lane_loads $pin] }
}
puts $out [format "broadcast registers %d, lane input pins behind them %d" [llength $broadcast] $loads]
set lane 0
while {[llength [set cells [get_cells -quiet "g_lane\\\[$lane\\\].*"]]]} {
    puts $out [format "broadcast to lane %d: %s" $lane [worst_path $broadcast $cells]]
    incr lane
}

# ------------------------------------------------------------------------------
#  Store-write stall
# ------------------------------------------------------------------------------
# The stall is decoded from the store's write stage and the front end's read
# request, and stops the read and the front end's counter in the same cycle.
# The lanes see it only as a bubble in the broadcast a cycle later.
set stall_sources [get_cells {u_store.write_valid* u_store.write_addr[8]* u_store.write_addr[9]*}]
puts $out [format "stall to the front end: %s" [worst_path $stall_sources [get_cells {u_gram.*}]]]
puts $out [format "stall to the SRAM banks: %s" [worst_path $stall_sources [get_cells {u_store.*u_macro}]]]
puts $out [format "stall to the sequencer: %s" [worst_path $stall_sources [get_cells {u_sequencer.*}]]]
set lane 0
while {[llength [set cells [get_cells -quiet "g_lane\\\[$lane\\\].*"]]]} {
    puts $out [format "stall to lane %d: %s" $lane [worst_path $stall_sources $cells]]
    incr lane
}
close $out
