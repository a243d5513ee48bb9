# SRAM read registers go beside their DOUT pins and stay there. The 2P
# macros' clock-to-output leaves about half a nanosecond at 150 MHz for the
# wire and the skew, which a register 750 um away (as placement left them in
# the 130 MHz grade) does not fit.
source [file dirname [info script]]/lib/read_registers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set read_register_gap [expr {round(11.0 * $dbu)}]
set read_register_rows 6

# row pieces by height, to place only on sites
set rows [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
}

set placed 0
set report [open $::env(REPORT_DIR)/read_registers.rpt w]
puts $report "macro\tpin\tregister\tdistance_um"
set occupied [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach pair [dout_registers $macro] {
        lassign $pair iterm register
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
        set width [[$register getMaster] getWidth]
        set x [expr {[$core xMin] + round(($pin_x - $width / 2.0 - [$core xMin]) / double($site_width)) * $site_width}]
        set done 0
        for {set row 0} {$row < $read_register_rows && !$done} {incr row} {
            if {$below} {
                set edge [expr {[$box yMin] - $read_register_gap - $row_height * ($row + 1)}]
                set y [expr {[$core yMin] + int(floor(($edge - [$core yMin]) / double($row_height))) * $row_height}]
            } else {
                set edge [expr {[$box yMax] + $read_register_gap + $row_height * $row}]
                set y [expr {[$core yMin] + int(ceil(($edge - [$core yMin]) / double($row_height))) * $row_height}]
            }
            if {![dict exists $rows $y]} {
                continue
            }
            if {![dict exists $occupied $y]} {
                dict set occupied $y {}
            }
            foreach shift {0 -1 1 -2 2} {
                set try [expr {$x + $shift * $site_width * 19}]
                set orient {}
                foreach piece [dict get $rows $y] {
                    lassign $piece left right piece_orient
                    if {$try >= $left && $try + $width <= $right} {
                        set orient $piece_orient
                    }
                }
                if {$orient eq {}} {
                    continue
                }
                set clash 0
                foreach {left right} [dict get $occupied $y] {
                    if {$try < $right && $try + $width > $left} {
                        set clash 1
                        break
                    }
                }
                if {!$clash} {
                    dict lappend occupied $y $try [expr {$try + $width}]
                    $register setOrient $orient
                    $register setLocation $try $y
                    $register setPlacementStatus FIRM
                    set done 1
                    break
                }
            }
        }
        if {!$done} {
            error "no place for [$register getName] beside [$macro getName]/[[$iterm getMTerm] getName]"
        }
        puts $report [format "%s\t%s\t%s\t%.1f" [$macro getName] [[$iterm getMTerm] getName] [$register getName] \
            [read_register_distance $iterm $register]]
        incr placed
    }
}
close $report
puts "read registers: $placed placed beside their DOUT pins and held"
