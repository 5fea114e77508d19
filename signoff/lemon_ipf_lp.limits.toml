# Lemon-IPF sign-off limits for the low-power derivative (footprint banks on 256x128 macros): the block's limits with a locked power for the wider macro and a power goal

kind = "block"
kit = "asap7"

# About 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

# Seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power taken for static IR drop; a 256x128 macro is taken as two 256x64
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["pf_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench's workload
[[goal]]
figure = "bench_lookups_per_100_cycles"
min = 198

[[goal]]
figure = "bench_prefetches_per_100_cycles"
min = 198

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Power in the testbench's workload at TT, about 8% below the 900 MHz product's 49.94 mW
[[goal]]
figure = "power_mw"
max = 46.0

# Outline frozen at RTL freeze: 48% utilization, about 2:1
[[goal]]
figure = "die_area_um2"
max = 36727
