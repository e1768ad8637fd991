# Marsica-HX sign-off limits, from the requirements
kind = "block"
kit = "ihp-sg13g2"

# planned size corrected after trial synthesis: about 100,000 cells with
# eight lanes, the fewest that hold the candidate rate
cells = 100000

# clocks: core 120.24 MHz, fabric 50 MHz, scan shift 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west: hit links, receivers abut
[[timing.port]]
name = ["link*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# north: candidates, receiver across the die
[[timing.port]]
name = ["cand_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# east: segment finder streams
[[timing.port]]
name = ["seg*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# south: AHB-Lite, 10 ns each way
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hreadyout", "hresp", "hrdata"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# test pins, resets, and every port in scan shift: half the period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# 2% per rail at 1.25 times the virus power is 1.6% at the virus power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# power and drop at the slow corner, as the targets
[power]
corner = "slow_1p08V_125C"

# one candidate per 48 cycles, sustained, from the virus run
[[goal]]
figure = "bench_cycles_per_candidate"
max = 48

# first accepted hit within 16 cycles, from the latency run
[[goal]]
figure = "bench_first_hit_cycles"
max = 16

# outline fixed at RTL freeze for 52% utilization: die 2,044.80 x 3,791.34 um
[[goal]]
figure = "die_area_um2"
max = 7753000
