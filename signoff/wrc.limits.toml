# Wave residency controller: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000          # twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# Clocks
[[timing.clock]]
name = "fclk"
modes = ["func", "bist"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# North edge: launch descriptors and preemption requests
[[timing.port]]
name = ["ld_*", "pq_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

# South edge: launch bus, save commands and retire events
[[timing.port]]
name = ["lc_*", "sv_*", "rt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# West edge: AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# West edge: test access port and scan, at 40% of their clock
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["fclk", "tck"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput, latency and memory test, from the bench
[[goal]]
figure = "bench_launches_per_cycle"
min = 1.0

[[goal]]
figure = "bench_retires_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_launch_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_save_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_bist_cycles"
max = 5999

# Outline, fixed at RTL freeze: the 2:1 die that 52% starting utilization
# gives to the frozen RTL's cells and macros, 218.16 x 109.08 um.
[[goal]]
figure = "die_area_um2"
min = 23790
max = 23800

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
