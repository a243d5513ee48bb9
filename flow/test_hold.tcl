source flow/common.tcl
flow_settings cts
flow_settings route
set mode $env(HOLD_MODE)
read_stage $env(HOLD_FROM) {slow fast}
set_wire_values
read_extracted_wires $env(HOLD_TO)_routed
read_constraints $mode

# Shift and BIST have hold paths that func does not time: the scan paths,
# and paths between domains that the test mode's clock muxes put on
# core_clk. Each mode gets its own session, because one SDC cannot be
# unloaded for the next.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
flow_hook test_hold_repaired
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $env(REPORT_DIR)/$env(HOLD_TO)_drc.rpt -verbose 1
check_antennas

read_extracted_wires $env(HOLD_TO)
report_worst_slack -max
report_worst_slack -min

write_stage $env(HOLD_TO)
