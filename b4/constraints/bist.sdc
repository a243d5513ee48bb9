source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# scan test is off during the March test
set_case_analysis 0 [get_ports test_mode]
# scan shift is off during the March test
set_case_analysis 0 [get_ports scan_en]
# every SRAM takes its BIST port at speed
set_case_analysis 1 [get_pins {*.u_macro/*_BIST_EN}]

source constraints/electrical.sdc
source constraints/strip.sdc
source constraints/pixel.sdc
source constraints/register_port.sdc
source constraints/test.sdc
source grade150/constraints/crossings.sdc
source constraints/memories.sdc
source constraints/derates.sdc
