# ==============================================================================
#  synth.tcl  Synthesis of rca and its derivatives with gatesyn
# ==============================================================================
# gatesyn tools/synth.tcl FILE_LIST OUT_DIR [TOP]

lassign $argv file_list out_dir top
if {$top eq ""} {
    set top rca
}
file mkdir $out_dir
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# The first file sets the units. Macros come last.
foreach vt $::env(RCA_VT_LIST) {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*]] {
        read_liberty $file
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(RCA_VT_LIST) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}

# DFFHQx4 has no scan twin, the scan flops are placed by the swap after the
# floorplan, and clock gates come only from the RTL's own wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $line }
}
close $channel
read_rtl -top $top {*}$sources

# Registers keep their names and are neither joined nor dropped when constant,
# so that the register-level checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells keep the path of their unit, which placement uses to find them.
set_keep_hierarchy -all -min_size 200 -across
set_thread_count $::env(RCA_THREADS)

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/rca_func.sdc

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
