source flow/common.tcl
flow_settings floorplan
flow_settings place
read_stage 3_3_spares
flow_hook place_start
read_sdc $::sdc_dir/func.sdc
set_wire_values
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# The scan enable drives every scan flop and test_mode every clock gate, clock
# mux and reset bypass, but a port under case analysis gets no port buffer and
# no repair, so both are left free here.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 -buffer_name scan_en_port -net_name scan_en_port
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_port -net_name test_mode_port
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
flow_hook place_repair_start
repair_design -case_ports
detailed_placement
check_placement

write_stage 3_4_place
