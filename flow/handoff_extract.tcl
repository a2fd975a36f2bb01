# ==============================================================================
#  handoff_extract.tcl  Parasitics and netlist of the routed design
# ==============================================================================
# HANDOFF_DIR names the hand-off folder.

read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
# The platform has one rule set, so the slow corner's maximum and the fast
# corner's minimum are one extraction, written under both names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/rca_max.spef
file copy -force $out/rca_max.spef $out/rca_min.spef

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
write_verilog $out/rca.v
