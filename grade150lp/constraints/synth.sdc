# Synthesis gates no register whose clear lies on a path with an exception,
# and every core, register and strip register is cleared through a reset
# synchronizer whose test bypass reaches back to the reset pins. The reset
# pins are therefore plain inputs of their clocks here, and the layout and
# sign-off keep the grade's functional constraints (grade150/constraints/func.sdc).
source /opt/signoff/sdc.tcl
source grade150/constraints/clocks.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/pixel.sdc
source constraints/test.sdc
source grade150/constraints/crossings.sdc
source constraints/memories.sdc
source constraints/derates.sdc

# strip stream
set strip [at_mean_arrival strip_clk]
set strip_inputs [get_ports {strip_valid strip_data[*] strip_beam[*] strip_last}]
set_input_delay {*}$strip -max 4.5 $strip_inputs
set_input_delay {*}$strip -min 0.0 $strip_inputs
set_output_delay {*}$strip -max 4.5 [get_ports strip_ready]
set_output_delay {*}$strip -min 0.0 [get_ports strip_ready]

# register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock reg_clk_out -max 8.5 $axi_inputs
set_input_delay -clock reg_clk_out -min 0.0 $axi_inputs
set_output_delay -clock reg_clk_out -max 8.5 $axi_outputs
set_output_delay -clock reg_clk_out -min 0.0 $axi_outputs

# reset pins
set_input_delay -clock core_clk 0.0 [get_ports {rst_core_n rst_reg_n}]
set_input_delay -clock strip_clk 0.0 [get_ports rst_strip_n]
