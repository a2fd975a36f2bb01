# Warwickite-RCA six-lane derivative rca6, flat hard macro: limits of the specification
kind = "block"
kit = "asap7"
cells = 115000                       # ceiling: twice the planned 57,500 (50,000 with six lanes)

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"                     # M8 and M9 carry the chip's grid
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 3.0

# Clocks: scan shift first, since the first entry that matches binds
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan ports, shift mode only
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional interfaces
[[timing.port]]
name = ["fft_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["pkt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["store_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained decision latency, from the testbench's workload run
[[goal]]
figure = "bench_decision_latency_cycles"
max = 2144

# Frozen outline: the 2:1 bounding box of the L from 53% starting
# utilization at six lanes, 320.76 x 160.38 um
[[goal]]
figure = "die_area_um2"
min = 51443.4
max = 51443.6
