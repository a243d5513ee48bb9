# the layout tool's own commands, behind the procs that flow/*.tcl calls

# timing repair on extracted wires, with incremental routing of the repaired nets
proc repair_extracted_timing {hold_margin extraction_rules drc_report} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $extraction_rules] \
        -route_args [list -output_drc $drc_report]
}

# opens and dangling wires after detailed routing
proc check_routed_wiring {} {
    check_wiring
}
