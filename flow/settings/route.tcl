# The SRAM stack leaves vertical wires only the west channel, the gap between
# each pair and the east zone, and its channels' mouths crowd the horizontal
# layers. Any cut in capacity overflowed there, so global routing has the
# layers whole.
set layer_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}

# Sign-off's extraction gives about a tenth more wire capacitance than the
# flow's, and up to a quarter more slew at the end of a long net, so the last
# electrical repair keeps these shares of each limit in hand.
set slew_margin 25
set cap_margin 15

set antenna_cell sg13g2_antennanp
set antenna_margin 10

# decap in rows before detailed routing, a little over the 5% required
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.055
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_threads_limit 8
