source [file dirname [info script]]/lib/read_registers.tcl
hold_read_registers 0
