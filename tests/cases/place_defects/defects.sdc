# ==============================================================================
#  defects.sdc  Functional constraints with two faults
# ==============================================================================

source constraints/rca_func.sdc

# Decision outputs without a delay
unset_output_delay -clock clk [get_ports {dec_valid dec_chains[*] dec_mcs[*] dec_streams dec_wake}]

# A port that the design does not have
set_input_delay -clock clk 100 [get_ports dec_ready]
