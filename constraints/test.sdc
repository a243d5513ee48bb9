set core [at_mean_arrival core_clk]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs {test_mode scan_en}
set core_outputs {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $half_period [get_ports $core_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core -max $half_period [get_ports $core_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_outputs]

# the last chain holds the strip domain's flops, so its ports count from strip_clk
set strip [at_mean_arrival strip_clk]
set strip_half_period [expr {[get_property [get_clocks strip_clk] period] / 2.0}]
set_input_delay {*}$strip -max $strip_half_period [get_ports "scan_in\[$last\]"]
set_input_delay {*}$strip -min 0.0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$strip -max $strip_half_period [get_ports "scan_out\[$last\]"]
set_output_delay {*}$strip -min 0.0 [get_ports "scan_out\[$last\]"]
