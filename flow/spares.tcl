source flow/common.tcl
flow_settings spares
read_stage 3_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set square [expr {round($spare_square * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin] + $square - 1) / $square}]
set rows_up [expr {([$core yMax] - [$core yMin] + $square - 1) / $square}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# standard cells already held in the rows, which spares must not cover
set held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend held [$box yMin] [$box xMin] [$box xMax]
}

# Only whole rows of a square are used, and a piece ends at the square's edge,
# so no spare cell reaches into the next square.
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set up [expr {([$box yMin] - [$core yMin]) / $square}]
    if {([$box yMax] - 1 - [$core yMin]) / $square != $up} continue
    set first [expr {([$box xMin] - [$core xMin]) / $square}]
    set last [expr {([$box xMax] - 1 - [$core xMin]) / $square}]
    for {set column $first} {$column <= $last} {incr column} {
        set x0 [expr {max([$box xMin], [$core xMin] + $column * $square)}]
        set x0 [expr {[$box xMin] + ($x0 - [$box xMin] + $site - 1) / $site * $site}]
        set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $square)}]
        set spans [list $x0 $x1]
        if {[dict exists $held [$box yMin]]} {
            foreach {from to} [dict get $held [$box yMin]] {
                set cut {}
                foreach {left right} $spans {
                    if {$to <= $left || $from >= $right} {
                        lappend cut $left $right
                        continue
                    }
                    lappend cut $left $from $to $right
                }
                set spans $cut
            }
        }
        foreach {x0 x1} $spans {
            if {$x1 > $x0} {
                dict lappend pieces [list $column $up] [list [$box yMin] $x0 $x1 [$row getOrient] $site [$box xMin]]
            }
        }
    }
}

# soft blockages keep the channel mouths open
proc open_pieces {pieces} {
    global block
    set open {}
    foreach piece $pieces {
        lassign $piece y x0 x1 orient site origin
        set spans [list [list $x0 $x1]]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMin] >= $y + $::row_height || [$box yMax] <= $y} continue
            set cut {}
            foreach span $spans {
                lassign $span from to
                if {[$box xMax] <= $from || [$box xMin] >= $to} {
                    lappend cut $span
                    continue
                }
                if {[$box xMin] > $from} {
                    lappend cut [list $from [$box xMin]]
                }
                set after [expr {$origin + ([$box xMax] - $origin + $site - 1) / $site * $site}]
                if {$after < $to} {
                    lappend cut [list $after $to]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lappend open [list $y {*}$span $orient $site $origin]
        }
    }
    return $open
}

proc line_width {line} {
    global db
    set width 0
    foreach {kind master} $line {
        incr width [[$db findMaster $master] getWidth]
    }
    return $width
}

# Each line of a group takes a piece of its own, the nearest to the square's
# middle first, and shares a piece only when no other is left. The result is
# the lower-left corner and orientation of every line, or nothing.
proc fit_group {lines pieces middle_x middle_y} {
    set ranked {}
    foreach piece $pieces {
        lassign $piece y x0 x1
        lappend ranked [list [expr {abs($y - $middle_y)}] [expr {abs(($x0 + $x1) / 2 - $middle_x)}] $piece]
    }
    set free {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        lappend free [lindex $entry 2]
    }
    set spots {}
    foreach line $lines {
        set width [line_width $line]
        set found 0
        for {set index 0} {$index < [llength $free]} {incr index} {
            lassign [lindex $free $index] y x0 x1 orient site origin
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($middle_x - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$origin + ($x - $origin) / $site * $site}]
            lappend spots [list $y $x $orient]
            set free [lreplace $free $index $index]
            foreach {from to} [list $x0 $x [expr {$x + $width}] $x1] {
                if {$to > $from} {
                    lappend free [list $y $from $to $orient $site $origin]
                }
            }
            set found 1
            break
        }
        if {!$found} {
            return {}
        }
    }
    return $spots
}

# Gates, the clock gate and ties are dont_touch, and the flops stay free,
# because a dont_touch flop stops the tree builder.
proc place_group {name lines spots} {
    global block db spare_tie_pin spare_tie_fanout
    set index 0
    foreach line $lines spot $spots {
        lassign $spot y x orient
        foreach {kind master} $line {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_${kind}_$index"]
            incr index
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            if {$kind eq "tie"} {
                set tie [odb::dbNet_create $block "[$inst getName]_net"]
                [$inst findITerm $spare_tie_pin] connect $tie
                set_dont_touch [$inst getName]
                set loads 0
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$loads == $spare_tie_fanout} {
                    error "spares: more than $spare_tie_fanout inputs on one tie in $name"
                }
                $iterm connect $tie
                incr loads
            }
            if {$kind ne "flop"} {
                set_dont_touch [$inst getName]
            }
        }
    }
}

# one group in every square with rows
set full 0
set narrow 0
for {set column 0} {$column < $columns} {incr column} {
    for {set up 0} {$up < $rows_up} {incr up} {
        set key [list $column $up]
        if {![dict exists $pieces $key]} continue
        set left [expr {[$core xMin] + $column * $square}]
        set bottom [expr {[$core yMin] + $up * $square}]
        set right [expr {min($left + $square, [$core xMax])}]
        set top [expr {min($bottom + $square, [$core yMax])}]
        set middle_x [expr {($left + $right) / 2}]
        set middle_y [expr {($bottom + $top) / 2 - $row_height / 2}]

        set row_area 0.0
        foreach piece [dict get $pieces $key] {
            lassign $piece y x0 x1
            set row_area [expr {$row_area + double($x1 - $x0) * $row_height}]
        }
        set groups [list narrow $spare_narrow_group]
        if {$row_area >= $spare_full_rows * $square * $square} {
            set groups [list full $spare_full_group narrow $spare_narrow_group]
        }

        set spots {}
        foreach {size lines} $groups {
            foreach candidates [list [open_pieces [dict get $pieces $key]] [dict get $pieces $key]] {
                set spots [fit_group $lines $candidates $middle_x $middle_y]
                if {[llength $spots]} break
            }
            if {[llength $spots]} break
        }
        if {![llength $spots]} {
            [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
            puts "spares: square $column $up has no room for a group and gets a soft blockage"
            continue
        }
        place_group "spare_${column}_$up" $lines $spots
        incr $size
    }
}
puts "spares: [expr {$full + $narrow}] groups, $full full and $narrow narrow"
global_connect

write_stage 3_3_spares
