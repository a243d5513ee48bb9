source flow/common.tcl
set corner $env(CORNER)
read_stage 6_final $corner
set_wire_values
extract_parasitics -ext_model_file $extraction_rules
file mkdir $build/views
write_spef $build/views/$env(TOP)_$corner.spef
read_spef $build/views/$env(TOP)_$corner.spef
set ::timing_model 1
read_constraints func

write_timing_model -library_name $env(TOP)_$corner $build/views/$env(TOP)_$corner.lib
