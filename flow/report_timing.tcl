source flow/common.tcl
read_stage 3_3_place
read_sdc constraints/$env(MODE).sdc
set_wire_values
estimate_parasitics -placement

set report $env(REPORT_DIR)/place_$env(MODE).rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
