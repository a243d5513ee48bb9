# beam trim
# Each beam's trim copy loads only at the beam's start and is read by the
# first word at prime and by the accumulator at its load, each at least two
# cycles after a start (assertion trim_settled in mesh_interp). Every path
# from a copy runs through the two trim adders, so its paths take two core
# cycles.
set trim_copies [get_pins -hierarchical {gen_beam*.u_trim_copy.trim*/CLK}]
set_multicycle_path 2 -setup -from $trim_copies
set_multicycle_path 1 -hold -from $trim_copies
