# The held read registers keep their size, or a larger one would overlap a
# neighbour that legalisation cannot move. The tree builder must connect
# their clock pins, so it runs with them free.
proc read_registers {} {
    set names {}
    set report [open $::env(REPORT_DIR)/read_registers.rpt]
    gets $report
    while {[gets $report line] >= 0} {
        lappend names [lindex [split $line \t] 2]
    }
    close $report
    set registers {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "read register $name is missing"
        }
        lappend registers $inst
    }
    return $registers
}

proc hold_read_registers {hold} {
    foreach inst [read_registers] {
        $inst setDoNotTouch $hold
    }
}
