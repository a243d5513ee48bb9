source flow/common.tcl
flow_settings grid
read_stage 2_1_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Five trunk pairs, spaced evenly, sit midway between two pairs of straps, so
# the two stripe sets on TopMetal1 never touch. Offsets below are left edges,
# and a stripe's own offset places its middle.
set trunk_pair [expr {2 * $trunk_width + $trunk_spacing}]
set strap_pair [expr {2 * $strap_width + $trunk_spacing}]
set trunk_pitch [expr {$strap_pitch * round($core_width / $trunk_count / $strap_pitch)}]
set trunk_offset [expr {($core_width - ($trunk_count - 1) * $trunk_pitch - $trunk_pair) / 2}]
set strap_offset [expr {fmod($trunk_offset - ($strap_pitch - $trunk_pair - $strap_pair) / 2 - $strap_pair + 10 * $strap_pitch, $strap_pitch)}]

# Core Metal5 stripes run along the rails, each centred on a rail of its own
# net, so the rail's via stack to TopMetal1 ends in the stripe. A stripe between
# rails, or over a rail of the other net, sits on those stacks' Metal5 pads, and
# the rails beside it were left without vias (PDN-0179).
# The lowest rail is VSS, so supply rails lie an odd number of rows up.
set row_height 3.78
set stripe_offset $row_height
set stripe_spacing [expr {($core_stripe_rows / 2 - 1) * $row_height - $core_stripe_width}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_stripe_width -spacing $stripe_spacing \
    -pitch [expr {$core_stripe_rows * $row_height}] -offset $stripe_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
    -pitch $trunk_pitch -offset [expr {$trunk_offset + $trunk_width / 2}] -number_of_straps $trunk_count -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $trunk_spacing \
    -pitch $strap_pitch -offset [expr {$strap_offset + $strap_width / 2}]

# A via stack as wide as its strap closes every Metal2 and Metal4 track under
# it, a fifth of the vertical tracks in the logic, so the stacks are narrow.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset [expr {$macro_stripe_pitch / 4}] -spacing [expr {$macro_stripe_pitch / 2 - $macro_stripe_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# A rail under a Metal5 stripe of its own net gets no stack at the straps, and
# its one Metal1 to Metal5 via is capped like the others, so a whole row hangs
# on four cuts. Each such rail gets the straps' stack under every TopMetal1
# wire of its net that crosses the stripe.
set stack {}
foreach level {1 2 3 4} {
    lappend stack [format "via%d_%d_%d_%d_1_%d_410_410" $level [expr {$level + 1}] \
        [expr {round($strap_width * 1000)}] [expr {round($rail_width * 1000)}] $rail_via_columns]
}
set stack_clearance [expr {round(5.0 * $dbu)}]
set added_stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set rails [dict create]
    set stripes {}
    set columns {}
    set rail_vias [dict create]
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            if {[[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
                lassign [$box getViaXY] x y
                dict lappend rail_vias $y $x
            }
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal1"} {
            dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        } elseif {$layer eq "Metal5" && [$box getDX] > [$box getDY]} {
            lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq "TopMetal1"} {
            lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach stripe $stripes {
        lassign $stripe stripe_left stripe_bottom stripe_right stripe_top
        dict for {y spans} $rails {
            if {$y < $stripe_bottom || $y > $stripe_top} {
                continue
            }
            foreach span $spans {
                set left [expr {max([lindex $span 0], $stripe_left)}]
                set right [expr {min([lindex $span 1], $stripe_right)}]
                foreach column $columns {
                    lassign $column column_left column_bottom column_right column_top
                    if {$column_left < $left || $column_right > $right || $y < $column_bottom || $y > $column_top} {
                        continue
                    }
                    set x [expr {($column_left + $column_right) / 2}]
                    set taken 0
                    if {[dict exists $rail_vias $y]} {
                        foreach other [dict get $rail_vias $y] {
                            if {abs($other - $x) < $stack_clearance} {
                                set taken 1
                            }
                        }
                    }
                    if {$taken} {
                        continue
                    }
                    foreach via $stack {
                        odb::dbSBox_create $swire [$block findVia $via] $x $y STRIPE
                    }
                    dict lappend rail_vias $y $x
                    incr added_stacks
                }
            }
        }
    }
}
puts "grid: $added_stacks stacks added under Metal5 stripes"

# block pins where the trunks meet the north and south edges
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set depth [expr {round($trunk_width * $dbu)}]
foreach net_name {VDD VSS} index {0 1} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    for {set trunk 0} {$trunk < $trunk_count} {incr trunk} {
        set left [expr {[$core xMin] + round(($trunk_offset + $trunk * $trunk_pitch + $index * ($trunk_width + $trunk_spacing)) * $dbu)}]
        set right [expr {$left + round($trunk_width * $dbu)}]
        foreach {bottom top} [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $left $bottom $right $top
            $bpin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_2_grid
