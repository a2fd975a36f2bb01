# ==============================================================================
#  handoff_netlist.tcl  Netlist of the routed design
# ==============================================================================
# HANDOFF_DIR names the hand-off folder.

read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(HANDOFF_DIR)/[[ord::get_db_block] getName].v
