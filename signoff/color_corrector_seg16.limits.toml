kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # signal and clock nets on M1 to M7
top_supply_layer = "M9"        # supply mesh on M8 and M9

[power]
macro_mw.fakeram_256x128 = 2.0 # each lattice macro counted at 2.0 mW for IR drop

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs bounded by one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["vid_in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["vid_out_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "throughput_gpixels_per_s"
value = "bench_pixels_per_cycle / period_ns"
min = 2.1

[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# OUTLINE
# Fixed after the derivative's first routed layout: a 3:2 core of 357.264 x 238.140 um at 53%
# utilization of the measured area, with the base's 1.08 um margin; die 359.424 x 240.300 um.
[[goal]]
figure = "die_area_um2"
max = 86370
