# Strip and core meet only at two-flop synchronizers. Their first stages are
# bounded to one core period, taken from the core clock, so that a toggle and
# the bits that it guards arrive in order at any speed grade.
set core_period [get_property [get_clocks core_clk] period]
set core_from_strip [get_pins -hierarchical {u_sweep_seq.*meta_q*/D u_core_reset_ctrl.u_held_sync.meta_q*/D}]
set strip_from_core [get_pins -hierarchical {u_strip_fill.*meta_q*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks strip_clk] -to $core_from_strip
set_false_path -hold -from [get_clocks strip_clk] -to $core_from_strip
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk reg_clk}] -to $strip_from_core
set_false_path -hold -from [get_clocks {core_clk reg_clk}] -to $strip_from_core
