# one group in every square with logic on a twentieth of its area
set spare_square 150.0
set spare_least_logic 0.05

# each tie drives at most eight inputs, the fanout limit
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_lower_row {
    tie sg13g2_tielo nand sg13g2_nand2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 nor sg13g2_nor2_1
    tie sg13g2_tielo inv sg13g2_inv_1 mux sg13g2_mux2_1 gate sg13g2_slgcp_1
}
set spare_upper_row {
    tie sg13g2_tielo flop sg13g2_dfrbp_1 flop sg13g2_dfrbp_1
}
