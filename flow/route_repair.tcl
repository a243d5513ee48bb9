source flow/common.tcl
flow_settings cts
flow_settings route
read_stage 5_2_route {slow fast}
set_wire_values
read_constraints func

repair_extracted_timing $hold_margin $extraction_rules $env(REPORT_DIR)/repair_drc.rpt
check_antennas
detailed_route -check_only -output_drc $env(REPORT_DIR)/repair_drc.rpt

report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 5_3_repair
