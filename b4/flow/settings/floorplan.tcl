# The derivative's own outline and pins: release 1.1's pin table is the
# eight-beam block's, so the grade's floorplan step is left out.
set keep_release_pins 0

# the mesh SRAMs in one row along the south edge, and the four beam bands
# sharing the full core height beside the SRAM stack
set mesh_arrangement row
set lane_pins bands

# Outline: 0.465 mm2 of cells (flops as scan twins) and 1.474 mm2 of macros
# at 62% in a 4:3 die, frozen at the derivative's RTL freeze.
set frozen_die_width 2081.76
set frozen_die_height 1561.14

# Both residue rows face into one channel, which holds their 256 read
# registers beside the DOUT pins and the residue store's read mux. At 55 um
# the repairs after routing found no room beside the mux and legalized their
# buffers hundreds of microns away, so the channel takes 30 um of the free
# height below the stack.
set residue_channel 85.00

# Spare groups take whole rows of each 150 um square, and the read registers
# fill the rows beside each DOUT pin. Where a square's edge cuts a channel
# just below an SRAM row, the square holds only read registers and a row that
# straddles its edge, with no room for a group. At a 20 um margin four such
# squares were left without a group; one row higher, none is.
set stack_top_margin 16.22
