# ==============================================================================
#  handoff_timing.tcl  Extracted timing of one mode at one corner
# ==============================================================================
# Runs in OpenROAD. HANDOFF_MODE is func or shift, HANDOFF_CORNER SS or FF.
# HANDOFF_DEF and HANDOFF_SPEF name the routed design and its parasitics.

set mode   $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set out    $::env(HANDOFF_DIR)/timing/${mode}_[string tolower $corner]
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/rca_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets set loads after the first arrival was asked for, so the
# parasitics are read again to reach the reduced models.
read_spef $::env(HANDOFF_SPEF)

# The chip reads the constraints as resolved here, without the sourced
# arrival procedures. Port budgets then name the register at the mean clock
# arrival.
# The banner replaces the writer's own header lines.
if {$corner eq "SS"} {
    set sdc $::env(HANDOFF_DIR)/sdc/${design}_$mode.sdc
    write_sdc $sdc.raw
    set input  [open $sdc.raw]
    set output [open $sdc w]
    puts $output "# =============================================================================="
    puts $output "#  ${design}_$mode.sdc  Resolved $mode-mode constraints of $design, by make handoff"
    puts $output "# =============================================================================="
    set header 1
    while {[gets $input line] >= 0} {
        if {$header && [string match #* $line]} continue
        set header 0
        puts $output $line
    }
    close $input
    close $output
    file delete $sdc.raw
}

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------
set report [open $out.txt w]
puts $report "Mode $mode at $corner, extracted parasitics, propagated clocks (ps)"
puts $report ""
puts $report [format "%-12s %10s %12s %10s %12s" "Paths" "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
puts $report [format "%-12s %10.1f %12.1f %10.1f %12.1f" "all" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------
# Worst slack of the paths that start or end at each group of ports. The
# budgets themselves stand in the path reports, as the external delay.
set groups {
    "FFT stream in"    {fft_tvalid fft_tdata[*] fft_tlast}
    "FFT stream out"   {fft_tready}
    "Packet strobes"   {pkt_start pkt_chains[*] pkt_abort}
    "Store write in"   {store_wr_valid store_wr_addr[*] store_wr_data[*]}
    "Store write out"  {store_ready}
    "Decision"         {dec_valid dec_chains[*] dec_mcs[*] dec_streams dec_wake}
    "AHB-Lite in"      {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    "AHB-Lite out"     {hreadyout hresp hrdata[*]}
    "Resets"           {rst_n hresetn}
    "Scan in"          {scan_in[*] scan_en}
    "Scan out"         {scan_out[*]}
}
proc slack_text {value} {
    expr {$value eq "INF" || $value > 1e29 ? "unchecked" : [format %.1f $value]}
}

puts $report ""
puts $report [format "%-16s %5s %10s %10s" "Ports" "Count" "Setup" "Hold"]
foreach {label pattern} $groups {
    set ports [get_ports $pattern]
    set setup INF
    set hold  INF
    foreach port $ports {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold  [expr {min($hold, [get_property $port slack_min])}]
    }
    puts $report [format "%-16s %5d %10s %10s" $label [llength $ports] [slack_text $setup] [slack_text $hold]]
}

# ------------------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------------------
# The enable of every integrated clock gate is checked against the clock at
# the gate, setup and hold.
set enables [get_pins */ENA]
if {![llength $enables]} { error "no clock gate enable found" }
set setup INF
set hold  INF
foreach pin $enables {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
}
puts $report ""
puts $report [format "%-16s %5s %10s %10s" "Clock gates" "Count" "Setup" "Hold"]
puts $report [format "%-16s %5d %10s %10s" "enable" [llength $enables] [slack_text $setup] [slack_text $hold]]
close $report
set gating [open ${out}_gating.txt w]
puts $gating [format "%-48s %10s %10s" "Clock gate enable" "Setup" "Hold"]
foreach pin [lsort -dictionary [lmap pin $enables { get_full_name $pin }]] {
    puts $gating [format "%-48s %10s %10s" $pin \
        [slack_text [get_property [get_pins $pin] slack_max]] [slack_text [get_property [get_pins $pin] slack_min]]]
}
puts $gating ""
close $gating
report_checks -to $enables -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    >> ${out}_gating.txt
report_checks -to $enables -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
    >> ${out}_gating.txt

# ------------------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > ${out}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > ${out}_hold.txt
close [open ${out}_ports.txt w]
foreach {label pattern} $groups {
    set ports [get_ports $pattern]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    report_checks $side $ports -path_delay min_max -group_path_count 1 >> ${out}_ports.txt
}
