source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
read_stage 3_2_stitch
read_sdc constraints/func.sdc
set_wire_values
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

buffer_ports
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_stage 3_3_place
