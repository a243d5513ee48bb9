# A hold buffer at a port can be left driving a long wire, so the electrical
# repair follows here too, as after the functional repair, and hold again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints $mode
repair_timing -hold -hold_margin $hold_margin
