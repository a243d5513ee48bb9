source flow/common.tcl
set mode $env(MODE)
read_stage 6_final

# the port budgets' reference registers are picked on the extracted wires
set_wire_values
read_extracted_wires sdc_$mode
read_constraints $mode

file mkdir $build/views
write_sdc -map_hpins $build/views/$env(TOP)_$mode.sdc
