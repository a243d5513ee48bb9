source flow/common.tcl
flow_settings floorplan
flow_settings cts
read_stage 3_4_place {slow fast}
flow_hook cts_start
read_sdc $::sdc_dir/func.sdc
set_wire_values
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

clock_tree_synthesis -sink_clustering_size $cluster_size -buf_list $clock_buffers \
    -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$clock_tree_options
flow_hook cts_tree_built
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement
report_clock_skew

# The tree builder moves the clock gates away from the test_mode tree that
# placement built, so its nets and scan_en's are repaired again while free.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
read_constraints func
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 4_cts
