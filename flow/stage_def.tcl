# ==============================================================================
#  stage_def.tcl  DEF of a saved stage
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(EXPORT_DIR)/$::env(DEF_NAME)
