# ==============================================================================
#  timing.tcl  Slack of a saved stage
# ==============================================================================
# TIMING_STAGE names the result, such as 3_3_place_gp or 4_cts.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
set stage $::env(TIMING_STAGE)

# The constraints that the stage itself used: the SDC that the flow wrote
# after it, or for the steps of placement and detailed routing the one that
# they read. From the tree on, it carries the hold-only timing of scan_en.
switch -glob $stage {
    3_*       { set sdc 2_floorplan.sdc }
    5_2_route { set sdc 5_1_grt.sdc }
    default   { set sdc $stage.sdc }
}
if {![file exists $::env(RESULTS_DIR)/$sdc]} { error "no constraints $sdc for stage $stage" }
set tree_built [expr {![string match 3_* $stage]}]
read_sdc $::env(RESULTS_DIR)/$sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} { set_propagated_clock [all_clocks] }

# Parasitics of the stage: placement estimate or global routes. Routed
# stages are timed by flow/routed_timing.tcl on their extraction.
if {$stage eq "5_1_grt"} {
    set parasitics "global routing parasitics"
    estimate_parasitics -global_routing
} elseif {[regexp {^(3_|4_)} $stage]} {
    set parasitics "placement parasitics"
    estimate_parasitics -placement
} else {
    error "stage $stage is routed: time it with flow/routed_timing.tcl"
}

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------
set out $::env(EXPORT_DIR)/timing_$stage
set report [open $out.txt w]
puts $report "$stage, $parasitics[expr {$tree_built ? ", propagated clocks" : ", ideal clocks"}], constraints $sdc"
if {!$tree_built} {
    puts $report "before the tree scan_en is timed for setup at the functional clocks, as placement repair sees it;"
    puts $report "sign-off times it in shift only"
}
puts $report [format "both corners: setup worst %.1f, total %.1f, hold worst %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
foreach corner {slow fast} {
    puts $report [format "%-4s corner: setup worst %.1f, total %.1f, hold worst %.1f, total %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
if {$tree_built} {
    set slew 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report [format "clock pin slew max %.1f (slow corner bound)" $slew]

    # Port registers against the mean late arrival of all flops of their
    # clock. Spare flops have their clock pin tied, and no clock.
    set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set sums {}
    set counts {}
    foreach cell $flops {
        set pin [get_pins [get_full_name $cell]/CLK]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        dict set arrival [get_full_name $cell] [list $clock [get_property $pin arrival_max_rise]]
        if {![dict exists $sums $clock]} { dict set sums $clock 0.0 }
        dict incr counts $clock
        dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
    }
    set inputs  [get_ports {fft_tvalid fft_tdata[*] fft_tlast pkt_* store_wr_* hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
    set outputs [get_ports {fft_tready store_ready dec_* hreadyout hresp hrdata[*]}]
    set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                           [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
    set worst {}
    foreach cell [lsort -unique [lmap cell $port_cells { get_full_name $cell }]] {
        if {![dict exists $arrival $cell]} continue
        lassign [dict get $arrival $cell] clock time
        set gap [expr {$time - [dict get $sums $clock] / [dict get $counts $clock]}]
        if {![dict exists $worst $clock] || abs($gap) > abs([lindex [dict get $worst $clock] 0])} {
            dict set worst $clock [list $gap $cell]
        }
    }
    dict for {clock entry} $worst {
        puts $report [format "port registers of %s: mean arrival %.1f, farthest %+.1f at %s" $clock \
            [expr {[dict get $sums $clock] / [dict get $counts $clock]}] {*}$entry]
    }
}
close $report

# ------------------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format end > ${out}_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > ${out}_path.txt
report_checks -path_delay min -fields {slew cap fanout} > ${out}_hold.txt
if {$tree_built} { report_clock_skew > ${out}_skew.txt }
