set core [at_mean_arrival core_clk]
set pixel_outputs [get_ports {pix_data[*] pix_valid[*] pix_sweep_start}]
set_output_delay {*}$core -max 3.1 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs
