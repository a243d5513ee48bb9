source flow/common.tcl
flow_settings cts
flow_settings route
read_stage 5_3_repair {slow fast}
set_wire_values
read_extracted_wires 6_1_eco_routed
read_constraints func

# Ends that still miss get repairs on the extracted wires. Only the nets
# that the repairs touch are routed again.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Hold buffers can be left driving long wires, so the electrical repair
# follows, with the test ports free as in placement. Its resizing takes back
# some of the hold margin, which a second pass restores.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints func
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $env(REPORT_DIR)/eco_drc.rpt -verbose 1
check_antennas

read_extracted_wires 6_1_eco
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 6_1_eco
