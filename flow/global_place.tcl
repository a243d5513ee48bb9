source flow/common.tcl
flow_settings floorplan
flow_settings place
read_stage 2_2_grid
flow_hook global_place_start

# a first placement, by wire length alone, only to order the scan chains
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
global_placement -density $place_density

write_stage 3_1_global_place
