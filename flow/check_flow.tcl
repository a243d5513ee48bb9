source flow/common.tcl
set stage $env(STAGE)
set corner $env(CORNER)
set mode $env(MODE)
set report [open $env(REPORT_DIR)/check_flow_${mode}_$corner.txt w]
read_stage $stage $corner
set_wire_values

# placement and macros
if {[catch {check_placement -verbose} message]} {
    puts $report "placement illegal"
    puts $message
} else {
    puts $report "placement legal"
}

# supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $report "supply $net unconnected"
        puts $message
    } else {
        puts $report "supply $net connected"
    }
}

# signal nets with pins on two or more cells or ports and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted [$net getName]"
    }
}
puts $report "unrouted_nets $unrouted"

# router rules on the routed database
drt::check_drc -output_file $env(REPORT_DIR)/check_flow_drc_${mode}_$corner.rpt
set markers 0
set drc [open $env(REPORT_DIR)/check_flow_drc_${mode}_$corner.rpt]
while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc
puts $report "router_violations $markers"

# slack of this mode and corner, with extracted wires
read_extracted_wires check_flow_${mode}_$corner
read_constraints $mode
puts $report "setup/$mode/$corner [format %.3f [sta::worst_slack -max]]"
puts $report "hold/$mode/$corner [format %.3f [sta::worst_slack -min]]"
close $report
