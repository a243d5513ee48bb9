source flow/common.tcl
flow_settings floorplan
flow_settings cts
flow_settings route
flow_settings views
set out $env(TRIM_OUT)
set mode $env(REPAIR_MODE)
read_libraries {slow fast}
read_db $out/$env(REPAIR_FROM).odb
set_wire_values
set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}
set added [read_lines $out/$env(REPAIR_FROM).added]
set rerouted [read_lines $out/$env(REPAIR_FROM).rerouted]

# Release 2.1's cells stay as they are, and so do its nets but those that
# the patch routes again: repairs buffer and size only what the patch adds.
# cells and nets share names such as _31812_, so each has its own list
set free {}
foreach name $added {
    dict set free $name 1
}
set free_nets {}
foreach name $rerouted {
    dict set free_nets $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
# every cell but the patch's is locked in place before any repair, decap and
# fill too, which the timer does not see
set status {}
foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    if {![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

foreach corner $loaded_corners {
    set spef $out/repair_${mode}_$corner.spef
    write_signoff_wires $spef $corner
    read_spef -corner $corner $spef
    file delete $spef
}
read_constraints $mode
report_worst_slack -max
report_worst_slack -min

# setup and the electrical limits in func, with the test ports free; hold in
# every mode, since shift times the new scan links and bist its own clocks
global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $timing_setup_margin
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
    read_constraints func
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[dict exists $status $inst]} {
        $inst setPlacementStatus [dict get $status $inst]
    }
}
global_route -end_incremental
detailed_route -output_drc $env(REPORT_DIR)/$env(REPAIR_TO)_drc.rpt -verbose 1
check_antennas

# what this round added
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $status $inst]} {
        lappend new [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend rerouted [$net getName]
            }
        }
    }
}
puts "repair $mode: [llength $new] cells added"
set file [open $out/$env(REPAIR_TO).added w]
puts $file [join [lsort [concat $added $new]] \n]
close $file
set file [open $out/$env(REPAIR_TO).rerouted w]
puts $file [join [lsort -unique $rerouted] \n]
close $file

foreach corner $loaded_corners {
    set spef $out/repair_${mode}_$corner.spef
    write_signoff_wires $spef $corner
    read_spef -corner $corner $spef
    file delete $spef
}
report_worst_slack -max
report_worst_slack -min
write_db $out/$env(REPAIR_TO).odb
