# the master runs on reg_clk_out, so the budgets count from that pin
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock reg_clk_out -max 8.5 $axi_inputs
set_input_delay -clock reg_clk_out -min 0.0 $axi_inputs
set_output_delay -clock reg_clk_out -max 8.5 $axi_outputs
set_output_delay -clock reg_clk_out -min 0.0 $axi_outputs

# rst_core_n and rst_reg_n are asynchronous and reach only their reset synchronizers
set_max_delay 5.0 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
