source flow/common.tcl
flow_settings views
set corner $env(CORNER)
read_stage 6_final $corner

set spef $build/views/$env(TOP)_$corner.spef
file mkdir $build/views
write_signoff_wires $spef $corner
read_spef $spef
set ::timing_model 1
read_constraints func

write_timing_model -library_name $env(TOP)_$corner $build/views/$env(TOP)_$corner.lib
