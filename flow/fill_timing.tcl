source flow/common.tcl
set mode $env(MODE)
set corner $env(CORNER)
set report $env(REPORT_DIR)/fill_timing_${mode}_$corner.rpt
set spef reports/fill_timing_${mode}_$corner

read_stage 6_final $corner
set_wire_values

proc total_wire_capacitance {} {
    set scene [sta::cmd_corner]
    set total 0.0
    foreach net [get_nets *] {
        set total [expr {$total + [$net wire_capacitance $scene max]}]
    }
    return $total
}

proc report_state {title} {
    global report
    set out [open $report a]
    puts $out $title
    puts $out [format "wire capacitance %.3f pF" [expr {[total_wire_capacitance] * 1e12}]]
    close $out
    report_worst_slack -max -digits 4 >> $report
    report_worst_slack -min -digits 4 >> $report
}

set out [open $report w]
puts $out "fill_timing $mode $corner"
close $out

# database as streamed, with its own density fill
read_extracted_wires $spef
read_constraints $mode
report_state "without GDS fill"

# metal fill that only the filled GDS holds
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set boxes [open $build/fill_boxes.txt]
set count 0
while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL" || $layers($name) eq ""} {
            error "fill layer $name is not in the technology"
        }
    }
    odb::dbFill_create $block 0 0 $layers($name) \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr count
}
close $boxes

set out [open $report a]
puts $out "fill boxes $count"
close $out

read_extracted_wires $spef
report_state "with GDS fill"

# worst paths with the fill in place
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
