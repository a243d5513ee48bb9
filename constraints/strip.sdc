set strip [at_mean_arrival strip_clk]
set strip_inputs [get_ports {strip_valid strip_data[*] strip_beam[*] strip_last}]
set_input_delay {*}$strip -max 4.5 $strip_inputs
set_input_delay {*}$strip -min 0.0 $strip_inputs
set_output_delay {*}$strip -max 4.5 [get_ports strip_ready]
set_output_delay {*}$strip -min 0.0 [get_ports strip_ready]

# rst_strip_n is asynchronous and reaches only its reset synchronizer
set_max_delay 5.0 -from [get_ports rst_strip_n]
set_false_path -hold -from [get_ports rst_strip_n]
