source flow/common.tcl
flow_settings cts
flow_settings route
flow_settings views
read_stage 6_3_bist_hold {slow fast}
set_wire_values

proc read_signoff_corners {name} {
    foreach corner $::loaded_corners {
        set spef $::build/${name}_$corner.spef
        write_signoff_wires $spef $corner
        read_spef -corner $corner $spef
        file delete $spef
    }
}

# Release 2.1 spends its setup slack on power: late paths are repaired and
# cells with slack to spare are made smaller, both on sign-off's wires and
# within a margin over the setup goal, before the electrical passes below.
if {[info exists timing_setup_margin]} {
    read_signoff_corners 6_4_timing
    read_constraints func
    report_worst_slack -max
    global_route -start_incremental
    repair_timing -setup -setup_margin $timing_setup_margin
    if {$recover_power_percent > 0} {
        repair_timing -recover_power $recover_power_percent -setup_margin $timing_setup_margin
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $env(REPORT_DIR)/6_4_timing_drc.rpt -verbose 1
}

# The stages before repair on the platform's extraction rules, which put a
# long net's far end at about half the slew that sign-off reads on the kit's
# rules. Here the routed nets are judged as sign-off extracts them, with the
# test ports free, and only the nets that a repair touches are routed again,
# in passes until no pin is over a limit.
for {set pass 1} {$pass <= 3} {incr pass} {
    read_signoff_corners 6_4_electrical_pass$pass
    unset_case_analysis [get_ports {scan_en test_mode}]
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "electrical: pass $pass, $over pins over a limit"
    if {$pass > 1 && $over == 0} {
        break
    }
    global_route -start_incremental
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
    read_constraints func
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $env(REPORT_DIR)/6_4_electrical_drc.rpt -verbose 1
}
check_antennas

read_signoff_corners 6_4_electrical
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
read_constraints func
report_worst_slack -max
report_worst_slack -min

write_stage 6_4_electrical
