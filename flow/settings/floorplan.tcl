# outline and macros
set die_width 3028.00
set die_height 2271.00
set core_margin 15.00
set macro_halo 10.00
set west_channel 60.00
set pair_gap 20.00
set stack_top_margin 20.00
set beam_channel 50.00
set residue_channel 50.00
set mesh_channel 50.00
set mesh_gap 20.00
set mouth_depth 40.00
set target_utilization 62.0

# routing
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set pin_horizontal_layer Metal3
set pin_vertical_layer Metal2
