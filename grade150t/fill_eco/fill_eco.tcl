# Release 2.3's fill ECO: setup repair on the routed final database, timed on
# the wires as they stand with the hand-off GDS's metal fill in place.
#
# The own target asks for +0.2 ns of setup slack with that fill. Release 2.3's
# final database of run r17 has +0.2325 ns on the flow's extraction without it
# and +0.136 ns with it: the fill adds 2.2% of wire capacitance, and the one
# end under +0.2 ns is scan_out[6] in the functional mode, whose path runs
# from the last register of chain 6 through four inverters of the smallest
# drive on a long route to the port. The ECO reads the fill boxes of the filled GDS into the database,
# extracts, and repairs setup to a margin over the target, then takes all fill
# out, routes only the nets that changed, and fills again as the finishing
# stage does. The result is timed again on its own streamed and filled GDS.
source flow/common.tcl
flow_settings cts
flow_settings route
set from $env(FILL_ECO_FROM)
set margin $env(FILL_ECO_SETUP_MARGIN)

read_libraries {slow fast}
read_db $from/6_final.odb
set_wire_values
read_constraints func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set boxes [open $from/fill_boxes.txt]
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
if {$count == 0} {
    error "no fill boxes read from $from/fill_boxes.txt"
}
puts "fill eco: $count fill boxes of the filled GDS added"
read_extracted_wires fill_eco_filled
puts "fill eco: with the GDS fill, before repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 3

# All fill comes out before routing, and the finishing steps make it again.
set removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
}
puts "fill eco: $removed fill shapes removed"
# plain fill cells only: the decap cells stay where they are
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "fill eco: $fillers fill cells removed"

global_route -start_incremental
repair_timing -setup -setup_margin $margin -skip_pin_swap
puts "fill eco: after repair, changed nets estimated"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $env(REPORT_DIR)/fill_eco_drc.rpt -verbose 1
check_antennas

filler_placement $filler_cells
global_connect
check_placement
exec python3 flow/fill_rules.py $platform/fill.json $build/fill.json TopMetal2
density_fill -rules $build/fill.json

read_extracted_wires fill_eco_routed
puts "fill eco: routed, without the GDS fill"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_stage 6_final
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build/6_final.v
