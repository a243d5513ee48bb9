# The slew ECO on the routed layout (flow/slew_eco.tcl). Metal fill, which
# comes after it, raised the slew at the end of the longest nets by up to 4%
# (release 3.1's first layout: 0.746 to 0.759 ns at one pin), so a pin is
# mended when its slew before fill is over this share of its limit.
set slew_eco_share 0.95
set slew_eco_limit 0.75
# the buffer that splits a net, and the passes allowed
set slew_eco_buffer sg13g2_buf_8
set slew_eco_passes 2
