# Macro clock scheduling against the SRAM read registers. A 2P macro's
# clock-to-output leaves about half a nanosecond at 150 MHz, so its clock pins
# are hung higher in the tree than its read registers' leaves, a lead paid
# from the macro's input setup, which has well over a nanosecond to spare.
set macro_clock_lead 0.25
set macro_clock_buffer sg13g2_buf_8
set macro_clock_buffer_delay 0.20

proc clock_driver {iterm} {
    set net [$iterm getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# the buffers from a clock pin up to the gate or port that starts its branch
proc clock_path {iterm} {
    set path {}
    set driver [clock_driver $iterm]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        lappend path $driver
        set driver [clock_driver [[$driver getInst] findITerm A]]
    }
    return [list $path $driver]
}

# a macro's read clock pins and the clock pins on the same branch, its read registers
proc macro_schedule_items {} {
    set registers [dict create]
    set report [open $::env(REPORT_DIR)/read_registers.rpt]
    gets $report
    while {[gets $report line] >= 0} {
        lassign [split $line \t] macro pin register
        dict lappend registers $macro $register
    }
    close $report
    set items {}
    foreach macro [dict keys $registers] {
        set inst [[ord::get_db_block] findInst $macro]
        set read_pin [$inst findITerm B_CLK]
        if {$read_pin eq "NULL" || [[ord::get_db_block] findInst $macro] eq "NULL"} {
            error "macro clocks: $macro has no B_CLK"
        }
        if {[string match *1P* [[$inst getMaster] getName]]} {
            set read_pin [$inst findITerm A_CLK]
        }
        set root [lindex [clock_path $read_pin] 1]
        set pins {}
        foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
            set pin [$inst findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lindex [clock_path $pin] 1] eq $root} {
                lappend pins $pin
            }
        }
        set clock_pins {}
        foreach register [dict get $registers $macro] {
            lappend clock_pins [[[ord::get_db_block] findInst $register] findITerm CLK]
        }
        lappend items [list $inst $read_pin $pins $clock_pins]
    }
    return $items
}

proc register_arrival {clock_pins} {
    set earliest {}
    foreach pin $clock_pins {
        set value [arrival $pin]
        if {$earliest eq {} || $value < $earliest} {
            set earliest $value
        }
    }
    return $earliest
}

proc write_macro_clock_report {path items before} {
    set out [open $path w]
    puts $out "macro\tpins\tregisters earliest (ns)\ttarget (ns)\tbefore (ns)\tmeasured (ns)\tlead (ns)"
    foreach item $items {
        lassign $item inst read_pin pins clock_pins
        set registers [register_arrival $clock_pins]
        set measured [arrival $read_pin]
        set names [join [lmap pin $pins {[$pin getMTerm] getName}] ,]
        set was [expr {[dict exists $before [$inst getName]] ? [format %.3f [dict get $before [$inst getName]]] : "-"}]
        puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%.3f\t%.3f" [$inst getName] $names $registers \
            [expr {$registers - $::macro_clock_lead}] $was $measured [expr {$registers - $measured}]]
    }
    close $out
}
