source flow/common.tcl
set corner $env(CORNER)
set spef $env(BIST_SPEF)

# design, wires and constraints as sign-off's timing reads them
read_libraries $corner
read_def $env(BIST_DEF)
read_spef $spef
read_constraints bist
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals while it is read, and the timer keeps the
# wire models it had then, so the wires are read once more behind it.
read_spef $spef

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc clock_path {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
        error "no clock reaches [get_full_name $pin]"
    }
    return $path
}

# Common path credit of a launch and a capture clock path: late less early
# arrival at the last pin that both paths pass.
proc shared_credit {launch capture} {
    set shared {}
    foreach one [lreverse [$launch pins]] other [lreverse [$capture pins]] {
        if {$one eq "" || $other eq "" || [get_full_name $one] ne [get_full_name $other]} {
            break
        }
        set shared $one
    }
    if {$shared eq ""} {
        return 0.0
    }
    expr {[[clock_path $shared max] arrival] - [[clock_path $shared min] arrival]}
}

proc midway {pin} {
    expr {([[clock_path $pin max] arrival] + [[clock_path $pin min] arrival]) / 2}
}

set table [open $env(BIST_TABLE).new w]
set gate_delay [expr {[info exists env(BIST_GATE_DELAY)] ? $env(BIST_GATE_DELAY) : 0}]
puts $table [join [list corner $corner gate_delay $gate_delay] "\t"]

# registers behind the BIST clock gate, to be compared with sign-off's sinks
set gate_out [get_pins u_mbist_gate.u_cell/GCLK]
foreach pin [get_fanout -from $gate_out -endpoints_only -flat] {
    if {[sta::is_clock $pin] && [get_property [$pin instance] ref_name] ni $env(MACROS)} {
        puts $table [join [list sink [get_full_name $pin] [ns [midway $pin]]] "\t"]
    }
}

# A nonzero BIST_GATE_DELAY puts that delay on the wire behind the BIST clock
# gate, so that the check can be seen to fail on a late BIST tree.
if {$gate_delay != 0} {
    set loads [get_pins -of_objects [get_nets -of_objects $gate_out] -filter "direction == input"]
    set_assigned_delay -net -from $gate_out -to $loads $gate_delay
}

foreach macro [get_cells {gen_beam*.u_strip_*.u_macro}] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/B_CLK]
    set bist_pin [get_pins $name/B_BIST_CLK]
    set clock_late [clock_path $clock_pin max]
    set bist_late [clock_path $bist_pin max]
    puts $table [join [list clock $name [ns [$clock_late arrival]] [ns [$bist_late arrival]] \
        [ns [[clock_path $clock_pin min] arrival]] [ns [[clock_path $bist_pin min] arrival]]] "\t"]

    # read register setup, one path for each B_DOUT bit
    foreach end [find_timing_paths -through [get_pins $name/B_DOUT*] -path_delay max \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set capture [$end target_clk_path]
        set capture_pin [$capture pin]
        puts $table [join [list sink [get_full_name $capture_pin] [ns [midway $capture_pin]]] "\t"]
        puts $table [join [list setup $name [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
            [ns [$end slack]] [ns [$end crpr]] [ns [shared_credit $clock_late $capture]] \
            [ns [shared_credit $bist_late $capture]]] "\t"]
    }
}

puts $table end
close $table
file rename -force $env(BIST_TABLE).new $env(BIST_TABLE)
