source flow/common.tcl
set corner $env(CORNER)
read_libraries $corner
read_db $env(LEAF_DB)
set_wire_values
read_extracted_wires [file rootname [file tail $env(LEAF_TABLE)]]
read_constraints func

# a leaf is named by its net, or by the pin that drives it (pin:CELL/PIN)
proc leaf_net {entry} {
    set escaped [string map {[ \\[ ] \\]} $entry]
    if {[regexp {^pin:(.+)$} $escaped -> pin]} {
        set found [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    } else {
        set found [get_nets -quiet $escaped]
    }
    if {[llength $found] != 1} {
        error "clock_leaves: no single net for $entry"
    }
    return $found
}

proc loads_of {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# the leaf's sinks are the clock pins behind it, through the tree's buffers
proc sinks_of {net depth} {
    set sinks {}
    foreach pin [loads_of $net] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_\d+$} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend sinks {*}[sinks_of [get_nets -of_objects $output] [expr {$depth + 1}]]
            }
        } else {
            lappend sinks [list $pin $depth]
        }
    }
    return $sinks
}

set listing [open $env(LEAF_LIST)]
set out [open $env(LEAF_TABLE).new w]
while {[gets $listing entry] >= 0} {
    if {$entry eq ""} continue
    set net [leaf_net $entry]
    puts $out [join [list leaf $entry [get_full_name $net] [llength [loads_of $net]]] "\t"]
    foreach sink [sinks_of $net 0] {
        lassign $sink pin depth
        puts $out [join [list sink $entry [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max] $depth] "\t"]
    }
}
close $listing
close $out
file rename -force $env(LEAF_TABLE).new $env(LEAF_TABLE)
