source flow/common.tcl
source flow/settings/grid.tcl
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
# the two stripe sets on TopMetal1 never touch.
set trunk_pair [expr {2 * $trunk_width + $trunk_spacing}]
set strap_pair [expr {2 * $strap_width + $trunk_spacing}]
set trunk_pitch [expr {$strap_pitch * round($core_width / $trunk_count / $strap_pitch)}]
set trunk_offset [expr {($core_width - ($trunk_count - 1) * $trunk_pitch - $trunk_pair) / 2}]
set strap_offset [expr {fmod($trunk_offset - ($strap_pitch - $trunk_pair - $strap_pair) / 2 - $strap_pair + 10 * $strap_pitch, $strap_pitch)}]

# The core's Metal5 is left to signals. Core Metal5 stripes left the rails
# beside them without via stacks to TopMetal1 (PDN-0179), so the rails rise to
# TopMetal1 directly.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_width -spacing $trunk_spacing \
    -pitch $trunk_pitch -offset $trunk_offset -number_of_straps $trunk_count -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $trunk_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset [expr {$macro_stripe_pitch / 4}] -spacing [expr {$macro_stripe_pitch / 2 - $macro_stripe_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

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
