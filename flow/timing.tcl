# ==============================================================================
#  timing.tcl  Setup slack of a placed stage
# ==============================================================================
# TIMING_STAGE names the result, such as 3_3_place_gp.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(EXPORT_DIR)/timing_$::env(TIMING_STAGE)
with_output_to_variable wns { report_wns -digits 1 }
with_output_to_variable tns { report_tns -digits 1 }
set report [open $out.txt w]
puts $report "$::env(TIMING_STAGE), slow corner, estimated parasitics"
puts $report [string trim $wns]
puts $report [string trim $tns]
close $report
report_checks -path_delay max -group_path_count 20 -format end > ${out}_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > ${out}_path.txt
