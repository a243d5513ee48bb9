source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_stage 5_3_repair {slow fast}
set_wire_values
extract_parasitics -ext_model_file $extraction_rules
read_constraints func

# Ends that still miss get repairs on the extracted wires. Only the nets
# that the repairs touch are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $env(REPORT_DIR)/eco_drc.rpt -verbose 1
check_antennas

extract_parasitics -ext_model_file $extraction_rules
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 6_1_eco
