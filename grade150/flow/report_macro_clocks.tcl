# Macro clock arrivals against the read registers on the finished layout,
# slow corner, extracted wires; every strip SRAM's BIST clock pins must share
# the net of its read clock pin B_CLK.
source flow/common.tcl
source [file dirname [info script]]/lib/macro_clocks.tcl
read_stage $env(STAGE) slow
set_wire_values
read_extracted_wires $env(STAGE)_macro_clocks
read_constraints func

source [file dirname [info script]]/lib/read_registers.tcl

# read registers, each at its DOUT pin
set out [open $env(READ_REGISTER_REPORT) w]
puts $out "macro\tpin\tregister\tdistance_um"
set farthest 0.0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pair [dout_registers $macro] {
        lassign $pair iterm register
        set distance [read_register_distance $iterm $register]
        set farthest [expr {max($farthest, $distance)}]
        puts $out [format "%s\t%s\t%s\t%.1f" [$macro getName] [[$iterm getMTerm] getName] [$register getName] $distance]
    }
}
close $out
puts [format "read registers: farthest %.1f um from its DOUT pin" $farthest]

set items [macro_schedule_items]
write_macro_clock_report $env(MACRO_CLOCK_REPORT) $items [dict create]
set failed 0
foreach item $items {
    lassign $item inst read_pin pins clock_pins
    if {![string match *2P* [[$inst getMaster] getName]]} {
        continue
    }
    foreach name {A_BIST_CLK B_BIST_CLK} {
        set pin [$inst findITerm $name]
        if {[$pin getNet] ne [$read_pin getNet]} {
            puts "FAIL  [$inst getName]/$name is on [[$pin getNet] getName], B_CLK on [[$read_pin getNet] getName]"
            incr failed
        }
    }
    set lead [expr {[register_arrival $clock_pins] - [arrival $read_pin]}]
    if {$lead < $env(MACRO_CLOCK_MIN_LEAD)} {
        puts [format "FAIL  %s: clock leads its earliest read register by %.3f ns, less than %.3f" [$inst getName] $lead $env(MACRO_CLOCK_MIN_LEAD)]
        incr failed
    }
}
if {$failed} {
    error "macro clocks: $failed failures"
}
puts "macro clocks: every macro clocked no later than its read registers, BIST clocks on B_CLK's net"
