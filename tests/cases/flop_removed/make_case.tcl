# ==============================================================================
#  make_case.tcl  Change DEF without one of its new flops
# ==============================================================================
# Runs in OpenROAD. CASE_DEF names the change's final DEF, CASE_INSTANCE the
# flop to remove and CASE_OUT the DEF written.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set instance [$block findInst $::env(CASE_INSTANCE)]
if {$instance eq "NULL"} {
    error "$::env(CASE_DEF) has no instance $::env(CASE_INSTANCE)"
}
odb::dbInst_destroy $instance
write_def $::env(CASE_OUT)
