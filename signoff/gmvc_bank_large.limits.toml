# Guardant-MVC bank partition of the large-cache derivative: limits of the specification, 1.1 GHz grade

kind = "block"
kit = "asap7"

# 24,000 cells estimated (release 1.4's bank and the line state of 512 sets), ceiling at twice that
cells = 48000

[limits]
# 3% per rail in all, shared out as 0.5% inside the partition and 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 4 mW per 256x64 at 1.0 GHz, scaled with the clock to 1.1 GHz
macro_mw = { fakeram_256x64 = 4.4 }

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

# Outline at the 53% starting utilization, for the estimated 24,000 cells and six SRAMs
[[goal]]
figure = "die_area_um2"
max = 16500
