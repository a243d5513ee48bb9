source $::env(FLOW_EXTRA)/lib/read_registers.tcl
hold_read_registers 0
