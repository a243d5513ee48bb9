# Outline: the core holds the netlist's standard cells, each flop counted as
# its scan twin, and the 24 macros at the target utilization, inside a 4:3 die.
# Spares, the clock tree and repair buffers come on top. At RTL freeze that
# gave 0.805 mm2 of cells and 2.244 mm2 of macros, a core of 4.92 mm2 and the
# die below, which is kept from then on.
set target_utilization 62.0
set die_aspect [expr {4.0 / 3.0}]
set core_margin 15.00
set frozen_die_width 2600.64
set frozen_die_height 1950.48

# macros
set macro_halo 10.00
set west_channel 60.00
set pair_gap 40.00
set stack_top_margin 20.00
set beam_channel 55.00
set residue_channel 55.00
set mesh_channel 50.00
set mesh_gap 20.00
# the mesh SRAMs as a 2 x 2 block in the south-east corner, or a row along the south edge
set mesh_arrangement block
set mouth_depth 40.00
set least_row_width 40.00

# routing
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set pin_horizontal_layer Metal3
set pin_vertical_layer Metal2

# pixel lanes beside their beam's SRAM row (rows), or over equal bands of the east edge (bands)
set lane_pins rows
set lane_margin 20.00
