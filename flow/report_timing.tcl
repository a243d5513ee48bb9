source flow/common.tcl
set stage $env(STAGE)
set corner $env(CORNER)
read_stage $stage $corner
set_wire_values

# before the tree the clocks are ideal, behind it the constraints are read again
if {[string match {[3]_*} $stage]} {
    read_sdc $::sdc_dir/$env(MODE).sdc
    estimate_parasitics -placement
} elseif {[string match {4_*} $stage]} {
    estimate_parasitics -placement
    read_constraints $env(MODE)
    estimate_parasitics -placement
} else {
    read_extracted_wires ${stage}_$env(MODE)_$corner
    read_constraints $env(MODE)
}

set report $env(REPORT_DIR)/${stage}_$env(MODE)_$corner.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
