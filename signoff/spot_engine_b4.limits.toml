# spot_engine_b4: the specification's limits of the four-beam derivative
# (one flat level, IHP SG13G2, the 130 MHz clocks)
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the derivative's estimate of 25,000 cells
cells = 50000

# 2% per rail at 1.25 times peak power, held here at the peak-load workload's power
[limits]
ir_drop_pct = 1.6

# targets are at the slow corner, power and drop too
[power]
corner = "slow_1p08V_125C"

# signals on Metal1 to Metal5; TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# the block is filled to the kit's density rules
[decks]
density = true

# core clock, 130 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

# register clock, core clock divided by two, and its forwarded copy
[[timing.clock]]
name = ["reg_clk*"]
modes = ["func", "bist"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

# strip clock, 100 MHz, asynchronous
[[timing.clock]]
name = ["strip_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift, 25 MHz on the core clock port
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# test pins: half the shift period
[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# strip stream
[[timing.port]]
name = ["strip_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# pixel bus, beam valids and sweep start
[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# register port
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# every other pin in scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# throughput: one 8,192-pixel sweep of a beam in 2,048 core cycles
[[goal]]
figure = "bench_sweep_cycles"
max = 2048

# outline frozen at the derivative's RTL freeze: 62% utilization in a 4:3
# die of 2,081.76 x 1,561.14 um; the die never grows
[[goal]]
figure = "die_area_um2"
max = 3249919
