# Guardant-MVC top level of the large-cache derivative: limits of the specification, 1.1 GHz grade

kind = "block"
kit = "asap7"

# Own logic of the top, partitions excluded: 15,000 cells estimated, ceiling at twice that
cells = 30000

[limits]
# 3% per rail in all, shared out as 2.5% at the top and 0.5% inside the partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 4 mW per 256x64 and 3 mW per 128x64 at 1.0 GHz, scaled with the clock to 1.1 GHz
macro_mw = { fakeram_256x64 = 4.4, fakeram7_128x64 = 3.3 }

# Clocks in functional mode: the core clock of the 1.1 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Intersection unit, adjacent
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# L1 load port, across the core
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Control ring, 40% of the ring period each way
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Load of the wire across the core
[[timing.port]]
name = "ld_*"
load_ff = 10.0

# Every timed port in scan shift, 40% of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hit latency of every bank, request port to response port, without contention
[[goal]]
figure = "bench_max_hit_latency_bank0_cycles"
max = 8

[[goal]]
figure = "bench_max_hit_latency_bank1_cycles"
max = 8

[[goal]]
figure = "bench_max_hit_latency_bank2_cycles"
max = 8

[[goal]]
figure = "bench_max_hit_latency_bank3_cycles"
max = 8

# One micro-triangle per cycle when its vertices hit distinct banks
[[goal]]
figure = "bench_min_distinct_bank_triangles_per_kcycle"
min = 1000

# Four large partitions at their 53% outline, channels of at most 12 um and the spine
[[goal]]
figure = "die_area_um2"
max = 105000
