# A timing model written with a driver would count it into every arc, the
# clock port's too, so the model's own views leave it out.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set_load 0.010 [get_ports {strip_ready scan_out[*]}]
set_load 0.015 [get_ports {pix_data[*] pix_valid[*] pix_sweep_start}]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] reg_clk_out}]

set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]
