source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# scan test is off in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source constraints/strip.sdc
source constraints/pixel.sdc
source constraints/register_port.sdc
source constraints/test.sdc
source grade150/constraints/crossings.sdc
source constraints/memories.sdc
source constraints/derates.sdc
