# ==============================================================================
#  extract.tcl  Parasitics of a routed DEF for timing
# ==============================================================================
# Runs in OpenROAD. EXTRACT_DEF names the DEF, EXTRACT_SPEF the result.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
#  Cut resistances
# ------------------------------------------------------------------------------
# Neither the extraction rules nor the technology LEF give the cuts a
# resistance, so they take the platform's values, which its RC script gives
# in kilohms.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc
if {$cuts < 7} { error "only $cuts cut resistances in $::env(PLATFORM_DIR)/setRC.tcl" }

# ------------------------------------------------------------------------------
#  Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
