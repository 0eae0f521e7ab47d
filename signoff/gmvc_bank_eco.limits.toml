# Guardant-MVC bank partition, metal-only change: the same limits of the specification

kind = "block"
kit = "asap7"

# 24,000 cells estimated, ceiling at twice that
cells = 48000

[limits]
# 3% per rail in all, shared out as 0.5% inside the partition and 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Outline at the 53% starting utilization, for the estimated 24,000 cells and three SRAMs
[[goal]]
figure = "die_area_um2"
max = 11000
