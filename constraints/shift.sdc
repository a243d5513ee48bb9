source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# scan shift and capture, with every flop on core_clk through the clock muxes
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc

# every port at half the shift period
set core [at_mean_arrival core_clk]
set half_period 20.0
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $half_period $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs {}
foreach port [all_outputs] {
    if {[get_name $port] ne "reg_clk_out"} {
        lappend outputs $port
    }
}
set_output_delay {*}$core -max $half_period $outputs
set_output_delay {*}$core -min 0.0 $outputs

# reg_clk_out forwards core_clk through the test mux, so it is a clock here
# and not data against a half-period budget
create_generated_clock -name reg_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports reg_clk_out]

source constraints/derates.sdc
