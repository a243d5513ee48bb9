source flow/common.tcl
set stage $env(STAGE)
read_stage $stage $env(CORNER)
set_wire_values

# the tree is timed with placement estimates until the detailed routes exist
if {[string match {[123]_*} $stage]} {
    error "clock_report: $stage has no clock tree"
} elseif {[regexp {^(4_|5_1_)} $stage]} {
    estimate_parasitics -placement
} else {
    read_extracted_wires ${stage}_clock_$env(CORNER)
}
read_constraints func

# late rise arrival at every register and macro clock pin
set report [open $env(CLOCK_ARRIVALS) w]
foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    puts $report [join [list [get_full_name $pin] [get_property $pin arrival_max_rise] [join $clocks ,]] "\t"]
}
close $report
