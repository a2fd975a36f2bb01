# ==============================================================================
#  defects.tcl  Placed design with an SRAM clock pin on the flops' net
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Fault
# ------------------------------------------------------------------------------
# Store bank 0 clocked from the clock port's net, beside its gate
set pin [[$block findInst u_store.u_bank_0.u_macro] findITerm clk]
$pin disconnect
$pin connect [$block findNet clk]

# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------
if {[catch {source flow/sram_clocks.tcl} message]} {
    puts "FAIL: $message"
} else {
    puts "PASS: the SRAM clock pins were accepted"
}
