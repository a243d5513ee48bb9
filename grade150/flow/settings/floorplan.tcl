# every signal pin where release 1.1 has it (floorplan_end.tcl)
set keep_release_pins 1
