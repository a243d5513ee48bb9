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

# read registers by query: flops whose D pin a macro's DOUT drives
proc dout_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_DOUT\[\d+\]$} $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isOutputSignal] || $inst eq $macro} {
                continue
            }
            if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
                lappend found [list $iterm $inst]
            }
        }
    }
    return $found
}

# from the middle of the DOUT pin to the middle of the register's D pin, in um
proc read_register_distance {iterm register} {
    set pin [$iterm getBBox]
    set d [[$register findITerm D] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(abs(([$d xMin] + [$d xMax]) - ([$pin xMin] + [$pin xMax])) / 2.0
           + abs(([$d yMin] + [$d yMax]) - ([$pin yMin] + [$pin yMax])) / 2.0) / $dbu}
}
