# The core is tiled into squares from its lower-left corner, and every square
# that has whole rows inside it gets a group, whatever its logic at this stage.
# Placement, repair and the clock tree later move logic into squares that were
# empty here, and a square counts as logic once logic cells cover more than a
# tenth of its row area.
set spare_square 150.0

# A square whose whole rows cover less than a third of it (the channels between
# the SRAMs and the strips beside them) gets the narrow group, which still holds
# every kind. A square too small even for that gets a soft blockage, which
# keeps placement out but lets decap and filler in. A hard one would leave its
# sites empty, and decap placed here would stop the later decap insertion.
set spare_full_rows 0.33

# each tie drives at most eight inputs, the fanout limit
set spare_tie_pin L_LO
set spare_tie_fanout 8

# groups, as lines of abutting cells that each start with their tie
set spare_full_group {
    {tie sg13g2_tielo nand sg13g2_nand2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 nor sg13g2_nor2_1
     tie sg13g2_tielo inv sg13g2_inv_1 mux sg13g2_mux2_1 gate sg13g2_slgcp_1}
    {tie sg13g2_tielo flop sg13g2_dfrbp_1 flop sg13g2_dfrbp_1}
}
set spare_narrow_group {
    {tie sg13g2_tielo gate sg13g2_slgcp_1 inv sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1}
    {tie sg13g2_tielo flop sg13g2_dfrbp_1}
}
