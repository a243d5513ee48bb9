source flow/common.tcl
flow_settings floorplan
flow_settings route
read_stage 5_1_global_route {slow fast}
set_wire_values
read_constraints func
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer

detailed_route -output_drc $env(REPORT_DIR)/route_drc.rpt -verbose 1
check_antennas
check_routed_wiring

write_stage 5_2_route
