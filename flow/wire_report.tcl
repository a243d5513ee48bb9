source flow/common.tcl
set stage $env(STAGE)
set corner $env(CORNER)
read_stage $stage $corner
set_wire_values

# the same database on three extractions: the platform's rules, the flow's
# copy of sign-off's, and sign-off's own parasitics
set spef $env(WIRE_REPORT).spef
switch $env(WIRES) {
    platform {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $spef
    }
    signoff {
        write_signoff_wires $spef $corner
    }
    file {
        set spef $env(SPEF_IN)
    }
    default {
        error "WIRES must be platform, signoff or file"
    }
}
read_spef $spef
read_constraints $env(MODE)

set out [open $env(WIRE_REPORT) w]
# the timer's own unit is the second
puts $out "worst\tsetup\t[expr {[sta::worst_slack_cmd max] * 1e9}]"
puts $out "worst\thold\t[expr {[sta::worst_slack_cmd min] * 1e9}]"

# the pins named in PINS, each with its slew and setup slack
set names [open $env(PINS)]
while {[gets $names name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        error "no pin $name"
    }
    puts $out "pin\t$name\t[get_property $pin slew_max]\t[get_property $pin slack_max]"
}
close $names
close $out
