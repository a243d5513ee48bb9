source flow/common.tcl
flow_settings floorplan
read_stage 3_4_place
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
global_route -allow_congestion -congestion_report_file $env(REPORT_DIR)/congestion.rpt
