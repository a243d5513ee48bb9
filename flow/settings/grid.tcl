set rail_width 0.44
set rail_via_columns 4

# Metal5 along the rails, one pair of stripes every 16 rows
set core_stripe_width 2.20
set core_stripe_rows 16

# TopMetal1 trunks through the block pins, and straps between them
set trunk_count 5
set trunk_width 20.00
set trunk_spacing 10.00
set strap_width 6.00
set strap_pitch 100.00

# Metal5 over the SRAMs' Metal4 supply pins
set macro_stripe_width 2.20
set macro_stripe_pitch 20.00
