source [file dirname [info script]]/lib/macro_clocks.tcl
estimate_parasitics -placement
read_constraints func
estimate_parasitics -placement

# Each macro's clock pins move to a new buffer, whose input then tries every
# net on the way up the branch; the net that brings the lead nearest its
# target is kept.
set block [ord::get_db_block]
set items [macro_schedule_items]
set before [dict create]
set moved 0
foreach item $items {
    lassign $item inst read_pin pins clock_pins
    set now [arrival $read_pin]
    dict set before [$inst getName] $now
    set target [expr {[register_arrival $clock_pins] - $macro_clock_lead}]
    if {$now <= $target} {
        continue
    }
    lassign [clock_path $read_pin] path root
    set candidates {}
    foreach driver [concat $path [list $root]] {
        if {$driver ne "NULL" && [llength [[$driver getNet] getITerms]] <= 8} {
            lappend candidates $driver
        }
    }
    if {![llength $candidates]} {
        puts "macro clocks: no branch with room for [$inst getName]"
        continue
    }
    set name "macro_clock_[$inst getId]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $buffer setPlacementStatus PLACED
    set best {}
    foreach driver $candidates {
        set box [[$driver getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        [$buffer findITerm A] connect [$driver getNet]
        estimate_parasitics -placement
        set miss [expr {abs([arrival $read_pin] - $target)}]
        if {$best eq {} || $miss < [lindex $best 0]} {
            set best [list $miss $driver]
        }
        [$buffer findITerm A] disconnect
    }
    set driver [lindex $best 1]
    set box [[$driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    [$buffer findITerm A] connect [$driver getNet]
    incr moved
}
detailed_placement
estimate_parasitics -placement
write_macro_clock_report $::env(REPORT_DIR)/macro_clocks.rpt $items $before
puts "macro clocks: $moved of [llength $items] macros hung earlier in their tree"

hold_read_registers 1
