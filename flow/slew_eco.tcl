# Slew ECO on the routed layout, ahead of fill. The electrical repair sizes
# drivers and buffers nets from their pins' places, but a net whose route
# was led far round an SRAM row (the gap between two SRAMs full) carries
# several times the wire that its pins suggest, and its far end stays slow.
# Each load pin whose slew on sign-off's wires, with the test ports free, is
# over the share of its limit gets a buffer at the point of its net's route
# that lies farthest from both the driver and the load, so that the route
# is cut into two halves. Only the changed nets are routed again, and the
# stage fails if any pin is still over the limit itself.
source flow/common.tcl
flow_settings cts
flow_settings route
flow_settings views
flow_settings slew_eco
read_stage $env(SLEW_ECO_FROM) {slow fast}
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set threshold [expr {$slew_eco_share * $slew_eco_limit}]

proc read_signoff_wires {name} {
    foreach corner $::loaded_corners {
        set spef $::build/${name}_$corner.spef
        write_signoff_wires $spef $corner
        read_spef -corner $corner $spef
        file delete $spef
    }
    read_constraints func
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# load pins over a slew, worst first
proc slow_pins {limit} {
    set found {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend found [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# the point of a net's route farthest from both the driver and the load (in
# database units), from the wire's own points
proc split_point {net driver load} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "slew ECO: net [$net getName] has no route"
    }
    lassign $driver dx dy
    lassign $load lx ly
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set best {}
    set best_score -1
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        set point [$decoder getPoint]
        lassign $point x y
        set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
        set to_load [expr {abs($x - $lx) + abs($y - $ly)}]
        set score [expr {min($to_driver, $to_load)}]
        if {$score > $best_score} {
            set best_score $score
            set best [list $x $y]
        }
    }
    if {$best eq {}} {
        error "slew ECO: no point read from the route of [$net getName]"
    }
    return $best
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added 0
set mended {}
for {set pass 1} {$pass <= $slew_eco_passes} {incr pass} {
    read_signoff_wires 6_5_slew_pass$pass
    set over [slow_pins $threshold]
    puts "slew ECO: pass $pass, [llength $over] load pins over [format %.4f $threshold] ns"
    if {[llength $over] == 0} {
        break
    }
    global_route -start_incremental
    set changed {}
    set new_cells {}
    foreach entry $over {
        lassign $entry name slew
        set iterm [$block findITerm $name]
        set net [$iterm getNet]
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {}} {
            error "slew ECO: net [$net getName] of $name has no driving cell pin"
        }
        set point [split_point $net [pin_location $driver] [pin_location $iterm]]
        set length [[$net getWire] getLength]
        lassign $point x y
        set x_um [expr {double($x) / $dbu}]
        set y_um [expr {double($y) / $dbu}]
        set cell [insert_buffer -buffer_cell $slew_eco_buffer -load_pins [get_pins $name] \
            -location [list $x_um $y_um] -buffer_name slew_eco -net_name slew_eco]
        puts [format "slew ECO: %s %.4f ns, net %s routed %.0f um, buffer %s at (%.1f, %.1f)" \
            $name $slew [$net getName] [expr {double($length) / $dbu}] [get_full_name $cell] $x_um $y_um]
        lappend new_cells [get_full_name $cell]
        lappend changed $net [$iterm getNet]
        incr added
        lappend mended $name
    }
    # only the new buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $env(REPORT_DIR)/6_5_slew_drc.rpt -verbose 1
}
check_antennas

read_signoff_wires 6_5_slew
set over [slow_pins $slew_eco_limit]
set near [slow_pins $threshold]
puts "slew ECO: $added buffers; [llength $near] load pins over [format %.4f $threshold] ns, [llength $over] over the limit"
foreach entry $near {
    puts "slew ECO: left $entry"
}
foreach name $mended {
    puts [format "slew ECO: %s now %.4f ns" $name [get_property [get_pins $name] slew_max]]
}
read_constraints func
report_worst_slack -max
report_worst_slack -min
if {[llength $over] > 0} {
    error "slew ECO: [llength $over] load pins over the slew limit"
}
write_stage 6_5_slew
