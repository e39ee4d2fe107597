# Royan-CRF targets, as the specification states them

kind = "block"
kit = "asap7"
cells = 100000                         # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0                      # static drop on each rail

[routing]
top_layer = "M7"                       # M8 and M9 carry the chip's power

[power]
macro_mw.fakeram_256x64 = 1.5          # accessed every cycle
macro_mw.fakeram7_64x256 = 2.0

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# STREAM PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# MACROS, THROUGHPUT AND LATENCY
[[goal]]
figure = "macro_area_um2"
min = 7325.0                           # two 64x256 and six 256x64 RAMs

[[goal]]
figure = "bench_cycles_per_area"
max = 31.5                             # LANES/42 blocks per cycle at 4 lanes

[[goal]]
figure = "bench_max_latency_cycles"
max = 64

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0                                # identical for every segment

# OUTLINE
# Fixed at RTL freeze: 288.144 x 147.96 um die (2:1), 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 42634.0
