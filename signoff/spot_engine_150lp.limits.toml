# spot_engine_150lp: release 2.1, the 150 MHz grade with its power recovered,
# one flat level in IHP SG13G2, with the function, ports, pins, outline and
# supply taps of the 150 MHz grade (spot_engine_150), so that the chip takes
# either unchanged

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 105,000 cells
cells = 210000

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

# crossings and asynchronous inputs are bounded within one core period
[timing]
max_delay_ns = 6.666

# core clock, 150 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

# register clock, core clock divided by two (75 MHz), and its forwarded copy
[[timing.clock]]
name = ["reg_clk*"]
modes = ["func", "bist"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]

# strip clock, 100 MHz, asynchronous, as in the 130 MHz grade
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

# the chip's budgets outside the block are wires and neighbours' setup
# times, which a faster block does not shorten: the same nanoseconds as the
# 130 MHz grade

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

# the 130 MHz grade's outline: 4:3, 2,600.64 x 1,950.48 um; the die never grows
[[goal]]
figure = "die_area_um2"
max = 5072500

# power recovery: peak power at most 85% of the 150 MHz grade's 67.55 mW,
# on the peak-load workload at the slow corner
[[goal]]
figure = "power_mw"
max = 57.4

# the recovery keeps setup margin: at least 0.2 ns (3% of the period) at sign-off
[[goal]]
figure = "setup_slack_ns"
min = 0.2
