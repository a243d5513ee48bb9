source flow/common.tcl
flow_settings floorplan
flow_settings cts
flow_settings route
read_stage 4_cts {slow fast}
set_wire_values
estimate_parasitics -placement
read_constraints func
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $env(REPORT_DIR)/congestion.rpt
estimate_parasitics -global_routing

# repairs and decap, then the routes again in full
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# The decap cells are given their area as capacitance, so the target is the
# decap area that the rows need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
foreach decap $decap_cells {
    set master [[ord::get_db] findMaster $decap]
    lappend decap_areas $decap [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $row_area}] -cells $decap_areas
global_connect
detailed_placement
check_placement
global_route -congestion_report_file $env(REPORT_DIR)/congestion.rpt

# antennas on the final routes
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
detailed_placement
check_placement
global_route -end_incremental
check_antennas
estimate_parasitics -global_routing

set decap_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $decap_areas [[$inst getMaster] getName]]} {
        set decap_area [expr {$decap_area + [dict get $decap_areas [[$inst getMaster] getName]]}]
    }
}
puts [format "decap: %.0f um2, %.1f%% of %.0f um2 of rows" $decap_area [expr {100 * $decap_area / $row_area}] $row_area]
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 5_1_global_route
