# beam trim
# Each beam's trim copy loads only at the beam's start and is read by the
# first word at prime and by the accumulator at its load, each at least two
# cycles after a start (assertion trim_settled in mesh_interp). Every path
# from a copy runs through the two trim adders, so its paths take two core
# cycles.
set trim_copies [get_pins -hierarchical {gen_beam*.u_trim_copy.trim*/CLK}]
set_multicycle_path 2 -setup -from $trim_copies
# The hold check goes back by a capture cycle. Counted in launch cycles, as
# is the default, a scan hop from a copy into a register-clock flop was held
# a whole core cycle past the launch and got some 20 ns of delay cells.
set_multicycle_path 1 -hold -end -from $trim_copies
