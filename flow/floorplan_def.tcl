# ==============================================================================
#  floorplan_def.tcl  Floorplan as DEF for the checks
# ==============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(EXPORT_DIR)/rca_floorplan.def
