source flow/common.tcl
flow_settings floorplan
flow_settings scan
read_libraries
read_verilog $env(NETLIST)
link_design $env(TOP)

# outline from the netlist's area at the target utilization
set site_width 0.48
set row_height 3.78
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp $plain_flop [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]

# The core starts on the first site and row past the margin. The die height
# solves (ratio h - 2 x) (h - 2 y) = core area, and is then rounded up to whole rows.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set a $die_aspect
set b [expr {-(2 * $margin_x + 2 * $margin_y * $die_aspect)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set rows [expr {int(ceil(($height - 2 * $margin_y) / $row_height))}]
set sites [expr {int(round(($die_aspect * ($rows * $row_height + 2 * $margin_y) - 2 * $margin_x) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
puts [format "outline: %.0f um2 of cells and %.0f um2 of macros at %.0f%% need %.2f x %.2f um" \
    $cell_area $macro_area $target_utilization $die_width $die_height]

# The outline was frozen with the RTL and is kept whatever a later netlist
# needs, so a change of utilization is reported and the die never grows.
# Before a part's RTL freeze its outline is left open and follows the netlist.
set derived_width $die_width
set derived_height $die_height
if {$frozen_die_width ne {}} {
    set die_width $frozen_die_width
    set die_height $frozen_die_height
}
set core_used [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "outline: frozen at %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_used}]]
if {$derived_width > $die_width || $derived_height > $die_height} {
    puts "outline: the netlist needs more than the frozen outline at $target_utilization%"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap_x {x} {
    global core_left site_width
    expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}
proc snap_y {y} {
    global core_bottom row_height
    expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}
}

# find a macro by master and instance name
proc macro {master name} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string map {\\ {}} [$inst getName]] eq $name} {
            return [$inst getName]
        }
    }
    error "no $master named $name"
}

set strip_master RM_IHPSG13_2P_256x32_c2_bm_bist
set mesh_master RM_IHPSG13_1P_512x32_c2_bm_bist
set strip_width 702.83
set strip_height 136.97
set mesh_width 416.64
set mesh_height 191.34

# the beam count is the netlist's
set beams 0
while {![catch {macro $strip_master "gen_beam\[$beams\].u_strip_even.u_macro"}]} {
    incr beams
}
puts "floorplan: $beams beams, mesh as a $mesh_arrangement"

# west zone: beam rows with pins down, then the residue rows facing each other
set west_x [snap_x [expr {$core_left + $west_channel}]]
set east_x [snap_x [expr {$west_x + $strip_width + $pair_gap}]]
set stack_right [expr {$east_x + $strip_width}]
set row_top [expr {$core_top - $stack_top_margin}]
set rows {}
for {set beam 0} {$beam < $beams} {incr beam} {
    set y [snap_y [expr {$row_top - $strip_height}]]
    lappend rows [list "gen_beam\[$beam\].u_strip_even.u_macro" "gen_beam\[$beam\].u_strip_odd.u_macro" $y R0]
    set row_top [expr {$y - $beam_channel}]
}
set upper_y [snap_y [expr {$row_top - $strip_height}]]
set lower_y [snap_y [expr {$upper_y - $residue_channel - $strip_height}]]
if {$lower_y < $core_bottom} {
    error [format "the SRAM stack needs %.1f um more core height" [expr {$core_bottom - $lower_y}]]
}
puts [format "stack: %.1f um of core left below the lowest residue row" [expr {$lower_y - $core_bottom}]]
lappend rows [list "u_residue_store.gen_sram\[0\].u_sram.u_macro" "u_residue_store.gen_sram\[1\].u_sram.u_macro" $upper_y R0]
lappend rows [list "u_residue_store.gen_sram\[2\].u_sram.u_macro" "u_residue_store.gen_sram\[3\].u_sram.u_macro" $lower_y MX]
foreach row $rows {
    lassign $row west east y orientation
    place_macro -macro_name [macro $strip_master $west] -location [list $west_x $y] -orientation $orientation -exact
    place_macro -macro_name [macro $strip_master $east] -location [list $east_x $y] -orientation $orientation -exact
}

if {$mesh_arrangement eq "block"} {
    # mesh block in the south-east corner, lower pair facing up and upper pair facing down
    set mesh_east_x [expr {$core_left + floor(($core_right - $mesh_width - $core_left) / $site_width) * $site_width}]
    set mesh_west_x [expr {$core_left + floor(($mesh_east_x - $mesh_gap - $mesh_width - $core_left) / $site_width) * $site_width}]
    set mesh_lower_y $core_bottom
    set mesh_upper_y [expr {$core_bottom + ceil(($mesh_height + $mesh_channel) / $row_height) * $row_height}]
    set mesh_places [list \
        0 $mesh_west_x $mesh_lower_y MX \
        1 $mesh_east_x $mesh_lower_y MX \
        2 $mesh_west_x $mesh_upper_y R0 \
        3 $mesh_east_x $mesh_upper_y R0]
} elseif {$mesh_arrangement eq "row"} {
    # mesh row along the south edge from the west, pins facing up into the mesh store's channel
    set mesh_places {}
    set x $core_left
    for {set index 0} {$index < 4} {incr index} {
        lappend mesh_places $index $x $core_bottom MX
        set x [snap_x [expr {$x + $mesh_width + $mesh_gap}]]
    }
    set mesh_row_right [expr {$x - $mesh_gap}]
    if {$core_bottom + $mesh_height + $mesh_channel > $lower_y - $macro_halo} {
        error [format "the mesh row and its channel overlap the lowest residue row by %.1f um" \
            [expr {$core_bottom + $mesh_height + $mesh_channel - $lower_y + $macro_halo}]]
    }
} else {
    error "unknown mesh arrangement $mesh_arrangement"
}
foreach {index x y orientation} $mesh_places {
    place_macro -macro_name [macro $mesh_master "u_mesh_store.gen_sram\[$index\].u_sram.u_macro"] \
        -location [list $x $y] -orientation $orientation -exact
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces in the gap between an SRAM pair cross no TopMetal1 strap, so
# their rails could not be fed. The gap is left to the vertical wires.
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $least_row_width * $dbu} {
        odb::dbRow_destroy $row
    }
}

# channel mouths stay open for the wires that leave the channels
proc soft_blockage {x1 y1 x2 y2} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
set channels {}
foreach row [lrange $rows 0 $beams] {
    set y [lindex $row 2]
    lappend channels [expr {$y - $beam_channel}] $y
}
lappend channels [expr {$lower_y + $strip_height}] $upper_y
foreach {bottom top} $channels {
    soft_blockage $core_left $bottom [expr {$west_x + $mouth_depth}] $top
    soft_blockage [expr {$stack_right - $mouth_depth}] $bottom [expr {$stack_right + $mouth_depth}] $top
}
if {$mesh_arrangement eq "block"} {
    soft_blockage [expr {$mesh_west_x - $mouth_depth}] [expr {$mesh_lower_y + $mesh_height}] \
        [expr {$mesh_west_x + $mouth_depth}] $mesh_upper_y
}

# pins
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -region left:[expr {$middle - 300}]-[expr {$middle + 300}] \
    -pin_names [ports strip_* rst_strip_n]
set band_height [expr {($core_top - $core_bottom) / $beams}]
for {set beam 0} {$beam < $beams} {incr beam} {
    set y [lindex $rows $beam 2]
    set lane {}
    for {set bit [expr {20 * $beam}]} {$bit < 20 * $beam + 20} {incr bit} {
        lappend lane "pix_data\[$bit\]"
    }
    lappend lane "pix_valid\[$beam\]"
    if {$beam == 0} {
        lappend lane pix_sweep_start
    }
    if {$lane_pins eq "rows"} {
        set_io_pin_constraint -region right:[expr {$y - $beam_channel}]-[expr {$y + $strip_height}] -pin_names $lane
    } else {
        set band_top [expr {$core_top - $beam * $band_height}]
        set_io_pin_constraint -region right:[expr {$band_top - $band_height + $lane_margin}]-[expr {$band_top - $lane_margin}] \
            -pin_names $lane
    }
}
if {$mesh_arrangement eq "block"} {
    set south_middle [expr {($core_left + $core_right) / 2}]
    set_io_pin_constraint -region bottom:[expr {$south_middle - 500}]-[expr {$south_middle + 500}] \
        -pin_names [ports s_axi_* core_clk rst_core_n rst_reg_n reg_clk_out]
} else {
    # register port east of the mesh row, and the core clock midway up the east edge, where its tree is shortest
    set_io_pin_constraint -region bottom:[expr {$mesh_row_right + $macro_halo}]-[expr {$core_right - 50}] \
        -pin_names [ports s_axi_* rst_core_n rst_reg_n reg_clk_out]
    set middle_east [expr {$core_top - ($beams / 2) * $band_height}]
    set_io_pin_constraint -region right:[expr {$middle_east - 5}]-[expr {$middle_east + 5}] -pin_names core_clk
}
set_io_pin_constraint -region top:[expr {$stack_right + 100}]-[expr {$core_right - 100}] \
    -pin_names [ports test_mode scan_en scan_in* scan_out*]
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer -corner_avoidance 50
flow_hook floorplan_end

write_stage 1_floorplan
