# ==============================================================================
#  routed_timing.tcl  Extracted timing of one mode at one corner
# ==============================================================================
# Runs in OpenROAD. TIMING_DEF and TIMING_SPEF name the routed design and its
# parasitics, TIMING_MODE is func or shift, TIMING_CORNER SS or FF, and
# TIMING_OUT the stem of the reports.

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out    $::env(TIMING_OUT)

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
# One corner a session, so that the port budgets take the register at the
# mean arrival of this corner alone.
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/rca_$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets set loads after the first arrival was asked for, so the
# parasitics are read again to reach the reduced models.
read_spef $::env(TIMING_SPEF)

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------
set report [open $out.txt w]
puts $report [format "%-5s %-2s setup worst %7.1f, total %8.1f, hold worst %7.1f, total %8.1f (ps)" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 10 -format end > ${out}_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > ${out}_path.txt
report_checks -path_delay min -fields {slew cap fanout} > ${out}_hold.txt
