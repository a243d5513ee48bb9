source flow/common.tcl
source flow/settings/spares.tcl
read_stage 3_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set square [expr {round($spare_square * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin] + $square - 1) / $square}]
set rows_up [expr {([$core yMax] - [$core yMin] + $square - 1) / $square}]

# logic area in each square, from the first placement
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[dict exists $logic $key]} {
        set area [expr {$area + [dict get $logic $key]}]
    }
    dict set logic $key $area
}

# A group is two rows of cells, placed FIXED in free rows near the square's
# middle, so that later placement keeps it where an ECO expects it.
proc row_at {x y width site_width} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set step [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        return [list [$box yMin] $step [$row getOrient]]
    }
    return {}
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc group_width {cells} {
    global db
    set width 0
    foreach {kind master} $cells {
        incr width [[$db findMaster $master] getWidth]
    }
    return $width
}
set width [expr {max([group_width $spare_lower_row], [group_width $spare_upper_row])}]

set groups 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows_up} {incr row} {
        set key [list $column $row]
        if {![dict exists $logic $key]} continue
        set covered [expr {[dict get $logic $key] / double($spare_square * $spare_square)}]
        if {$covered < $spare_least_logic} continue

        # search outwards from the middle for two free rows
        set middle_x [expr {[$core xMin] + $column * $square + $square / 2 - $width / 2}]
        set middle_y [expr {[$core yMin] + $row * $square + $square / 2}]
        set spot {}
        foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 12 -12 16 -16} {
            foreach shift {0 -20 20 -40 40} {
                set x [expr {$middle_x + round($shift * $dbu)}]
                set y [expr {$middle_y + $step * $row_height}]
                set lower [row_at $x $y $width $site_width]
                set upper [row_at $x [expr {$y + $row_height}] $width $site_width]
                if {[llength $lower] && [llength $upper] && [lindex $lower 1] == [lindex $upper 1]} {
                    set spot [list $lower $upper]
                    break
                }
            }
            if {[llength $spot]} break
        }
        if {![llength $spot]} {
            puts "spares: no free rows near square $column $row"
            continue
        }

        set name "spare_${column}_${row}"
        set index 0
        foreach cells [list $spare_lower_row $spare_upper_row] place $spot {
            lassign $place y x orient
            foreach {kind master} $cells {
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

                # a dont_touch flop stops the tree builder
                if {$kind ne "flop"} {
                    set_dont_touch [$inst getName]
                }
            }
        }
        incr groups
    }
}
puts "spares: $groups groups"
global_connect

write_stage 3_3_spares
