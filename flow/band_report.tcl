# Placed density of each beam band of the east zone, and the setup slack of
# the paths that cross a band (strip read registers to the beam, residue link
# from the beam before), at one stage, the slow corner and the func mode.
# STAGE, BAND_REPORT (output), BAND_MAX_DENSITY (percent); a band over the
# density or a negative slack fails the report.
source flow/common.tcl
set stage $env(STAGE)
read_stage $stage slow
set_wire_values
if {[string match {[3]_*} $stage]} {
    read_sdc $::sdc_dir/func.sdc
    estimate_parasitics -placement
} elseif {[string match {4_*} $stage]} {
    estimate_parasitics -placement
    read_constraints func
    estimate_parasitics -placement
} else {
    read_extracted_wires ${stage}_bands
    read_constraints func
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]

# the east zone starts at the halo of the easternmost strip SRAM
set zone_left 0
set beams 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_beam\[(\d+)\]\.u_strip_(even|odd)\.u_macro$} $name -> beam]} {
        set right [expr {[[$inst getBBox] xMax] / $dbu}]
        set zone_left [expr {max($zone_left, $right)}]
        set beams [expr {max($beams, $beam + 1)}]
    }
}
set zone_left [expr {$zone_left + 10.0}]
set band_height [expr {($core_top - $core_bottom) / $beams}]

# standard cell area by band, and each beam's share and centre
for {set band 0} {$band < $beams} {incr band} {
    set area($band) 0.0
    set beam_area($band) 0.0
    set beam_y($band) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell_area [expr {[$box dx] * [$box dy] / $dbu / $dbu}]
    if {$x >= $zone_left} {
        set band [expr {min($beams - 1, int(($core_top - $y) / $band_height))}]
        set area($band) [expr {$area($band) + $cell_area}]
    }
    if {[regexp {^gen_beam\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> beam]} {
        set beam_area($beam) [expr {$beam_area($beam) + $cell_area}]
        set beam_y($beam) [expr {$beam_y($beam) + $cell_area * $y}]
    }
}

set out [open $env(BAND_REPORT) w]
puts $out [format "stage %s: east zone x %.1f to %.1f um, %d bands of %.1f um" $stage $zone_left $core_right $beams $band_height]
puts $out [format "%-5s %-17s %-10s %-14s %-14s %-12s %-14s %-14s" band y_um density beam_cells_mm2 beam_centre_y \
    read_slack read_register residue_slack]
set zone_area 0.0
set zone_cells 0.0
set failed {}
for {set band 0} {$band < $beams} {incr band} {
    set top [expr {$core_top - $band * $band_height}]
    set free [expr {($core_right - $zone_left) * $band_height}]
    set zone_area [expr {$zone_area + $free}]
    set zone_cells [expr {$zone_cells + $area($band)}]

    # strip read: the beam's read registers at the DOUT pins to the beam
    set read_registers [get_cells -quiet "gen_beam\\\[$band\\\].u_strip_*.b_dout*"]
    set read_slack -
    set read_count [llength $read_registers]
    if {$read_count > 0} {
        set path [find_timing_paths -from $read_registers -path_delay max]
        if {[llength $path] > 0} {
            set read_slack [format %+.3f [get_property [lindex $path 0] slack]]
        }
    }

    # residue link: into the beam's link registers, or beam 0's residue store read
    if {$band == 0} {
        set link_ends [get_cells -quiet "gen_beam\\\[0\\\].u_beam.u_dither.*"]
        set link_starts [get_cells -quiet "u_residue_store.*"]
        set path [find_timing_paths -from $link_starts -to $link_ends -path_delay max]
    } else {
        set path [find_timing_paths -to [get_cells -quiet "gen_beam\\\[$band\\\].gen_link.u_link.*"] -path_delay max]
    }
    set residue_slack -
    if {[llength $path] > 0} {
        set residue_slack [format %+.3f [get_property [lindex $path 0] slack]]
    }
    set centre [expr {$beam_area($band) > 0 ? $beam_y($band) / $beam_area($band) : 0}]
    set density [expr {100.0 * $area($band) / $free}]
    if {$density > $env(BAND_MAX_DENSITY)} {
        lappend failed [format "band %d at %.1f%% placed density" $band $density]
    }
    foreach {what slack} [list "strip read" $read_slack "residue link" $residue_slack] {
        if {$slack eq "-" || $slack < 0} {
            lappend failed "band $band $what slack $slack"
        }
    }
    puts $out [format "%-5d %-17s %-10s %-14.4f %-14.1f %-12s %-14d %-14s" $band \
        [format "%.0f-%.0f" [expr {$top - $band_height}] $top] [format %.1f%% [expr {100.0 * $area($band) / $free}]] \
        [expr {$beam_area($band) / 1e6}] $centre $read_slack $read_count $residue_slack]
}
puts $out [format "east zone: %.1f%% placed density" [expr {100.0 * $zone_cells / $zone_area}]]
if {[llength $failed] > 0} {
    puts $out "FAIL  [join $failed {, }] (density at most $env(BAND_MAX_DENSITY)%, slack at least 0)"
} else {
    puts $out "ok    every band at most $env(BAND_MAX_DENSITY)% placed density, strip read and residue link slack at least 0"
}
close $out
puts "bands: $beams written"
