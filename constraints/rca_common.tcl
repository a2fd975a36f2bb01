# ==============================================================================
#  rca_common.tcl  Clocks, port budgets and crossings of every mode
# ==============================================================================
# Read from the project root by rca_func.sdc and rca_shift.sdc, which set
# rca_core_period and rca_fabric_period (ps) first. Units are ps and fF.

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period $rca_core_period   [get_ports clk]
create_clock -name hclk -period $rca_fabric_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ------------------------------------------------------------------------------
#  On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models are typical only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
#  Interfaces
# ------------------------------------------------------------------------------
set fft_inputs   [get_ports {fft_tvalid fft_tdata[*] fft_tlast}]
set fft_outputs  [get_ports fft_tready]
set pkt_inputs   [get_ports {pkt_start pkt_chains[*] pkt_abort}]
set store_inputs [get_ports {store_wr_valid store_wr_addr[*] store_wr_data[*]}]
set store_output [get_ports store_ready]
set dec_outputs  [get_ports {dec_valid dec_chains[*] dec_mcs[*] dec_streams dec_wake}]
set ahb_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hreadyout hresp hrdata[*]}]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# FFT stream
set_input_delay  {*}$core_edge -min 0   $fft_inputs
set_input_delay  {*}$core_edge -max 490 $fft_inputs
set_output_delay {*}$core_edge -min 0   $fft_outputs
set_output_delay {*}$core_edge -max 490 $fft_outputs

# Packet strobes
set_input_delay  {*}$core_edge -min 0   $pkt_inputs
set_input_delay  {*}$core_edge -max 445 $pkt_inputs

# Store write
set_input_delay  {*}$core_edge -min 0   $store_inputs
set_input_delay  {*}$core_edge -max 315 $store_inputs
set_output_delay {*}$core_edge -min 0   $store_output
set_output_delay {*}$core_edge -max 315 $store_output

# Decision
set_output_delay {*}$core_edge -min 0   $dec_outputs
set_output_delay {*}$core_edge -max 490 $dec_outputs

# AHB-Lite
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_input_delay  {*}$fabric_edge -max 1125 $ahb_inputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs
set_output_delay {*}$fabric_edge -max 1125 $ahb_outputs

# ------------------------------------------------------------------------------
#  Asynchronous inputs and crossings
# ------------------------------------------------------------------------------
# Each crossing and raw reset is bounded by one period of the faster clock of
# the mode, so that the synchronizer's first stage sees a settled edge.
set crossing_bound [expr {min($rca_core_period, $rca_fabric_period)}]

# rst_n and hresetn enter only two-stage synchronizers, so their arrival needs
# a bound but no hold check. The input delays only start their paths.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk are asynchronous. The handshakes carry a toggle through a
# synchronizer over held data, so only the delay is bounded and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------
# The stitch gives the chains to the clocks in proportion to their flops, the
# first 14 to clk and the last two to hclk, so each scan port is timed against
# the clock of its own chain.
proc scan_port_clock {port} {
    regexp {\[([0-9]+)\]} [get_full_name $port] match index
    expr {$index < 14 ? "clk" : "hclk"}
}

if {$rca_scan_budget ne ""} {
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
        set edge [at_mean_arrival [scan_port_clock $port]]
        if {[get_property $port direction] eq "input"} {
            set_input_delay  {*}$edge -min 0 $port
            set_input_delay  {*}$edge -max $rca_scan_budget $port
        } else {
            set_output_delay {*}$edge -min 0 $port
            set_output_delay {*}$edge -max $rca_scan_budget $port
        }
    }
} else {
    # Outside shift the scan ports carry nothing and have no budget. A bound
    # keeps their paths timed and short.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
    if {$rca_scan_hold} {
        # The layout repairs hold on the paths of shift mode at the
        # functional clocks, from the same port edges.
        foreach port [get_ports {scan_in[*] scan_out[*]}] {
            set edge [at_mean_arrival [scan_port_clock $port]]
            if {[get_property $port direction] eq "input"} {
                set_input_delay  {*}$edge -min 0 $port
            } else {
                set_output_delay {*}$edge -min 0 $port
            }
        }
    } else {
        set_false_path -hold -from [get_ports {scan_in[*]}]
        set_false_path -hold -to [get_ports {scan_out[*]}]
    }
}
