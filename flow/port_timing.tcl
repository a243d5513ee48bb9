source flow/common.tcl
set corner $env(CORNER)
read_stage 6_final $corner
set_wire_values
read_spef $build/views/$env(TOP)_$corner.spef
set ::timing_model 1
read_constraints $env(MODE)

# Figures are taken from the edge at the clock port, as the timing model
# gives them: the clock tree is counted, input delays, output delays and
# clock uncertainty are not.
proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc worst {values side} {
    if {![llength $values]} {
        return {}
    }
    tcl::mathfunc::$side {*}$values
}

set table [open $env(PORT_TIMING).new w]
puts $table [join {port figure ns clock load_pf} "\t"]

# slews at the ports, which the model's tables are read at
foreach port [all_inputs] {
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    puts $table [join [list [get_full_name $port] slew $slew {} {}] "\t"]
}

# setup and hold: port to register, plus the register's own check, less the
# capture clock's latency
foreach port [all_inputs -no_clocks] {
    foreach {side figure} {max setup min hold} {
        set values {}
        set clocks {}
        foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
            if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
                continue
            }
            set points [$end points]
            set through [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
            if {$side eq "max"} {
                lappend values [expr {$through + [$end margin] - [$end target_clk_delay]}]
            } else {
                lappend values [expr {[$end target_clk_delay] + [$end margin] - $through}]
            }
            lappend clocks [get_name [$end target_clk]]
        }
        set value [worst $values max]
        if {$value ne ""} {
            set clock [lindex $clocks [lsearch -exact $values $value]]
            puts $table [join [list [get_full_name $port] $figure [ns $value] $clock {}] "\t"]
        }
    }
}

# clock to output: from the launching clock's rising edge to the port, at the
# port's own load
foreach port [all_outputs] {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    foreach {side figure} {max output_max min output_min} {
        set values {}
        set clocks {}
        foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
            set clock [$end source_clk]
            set points [$end points]
            if {$clock eq "NULL" || [string first / [get_full_name [[lindex $points 0] pin]]] < 0} {
                continue
            }
            set edge [lindex [$clock waveform] 0]
            lappend values [expr {[[lindex $points end] arrival] - $edge}]
            lappend clocks [get_name $clock]
        }
        set value [worst $values $side]
        if {$value ne ""} {
            set clock [lindex $clocks [lsearch -exact $values $value]]
            puts $table [join [list [get_full_name $port] $figure [ns $value] $clock [format %.4f [expr {$load * 1e12}]]] "\t"]
        }
    }
}
close $table
file rename -force $env(PORT_TIMING).new $env(PORT_TIMING)
