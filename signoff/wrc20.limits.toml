# Wave residency controller, 20-CU derivative (wrc20): the specification's limits
kind = "block"
kit = "asap7"
cells = 128000          # twice the 20-CU estimate of about 64,000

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
period_ns = 1.0          # the 1.0 GHz fabric clock of the chip that carries it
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

# Outline: a 2:1 rectangle; its area follows from 52% starting utilization
# of the derivative's frozen RTL, and is fixed at its RTL freeze.
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
