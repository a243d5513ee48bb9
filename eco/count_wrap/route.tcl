source flow/common.tcl
read_libraries slow
set out $env(ECO_OUT)
read_def $out/eco_edit.def

set block [ord::get_db_block]
set routed {}
set listing [open $out/eco_nets.txt]
while {[gets $listing line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lappend routed [lindex $line 0]
}
close $listing

# Every other net is held as special wiring, which the router neither moves
# nor reroutes, so only the ECO's nets change. The ECO's nets stay on
# Metal1 to Metal3, so Via3 and the layers above keep release 1.0's shapes.
set held 0
set held_nets {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $routed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco: $held nets held as special wiring, [llength $routed] nets to route"

set_routing_layers -signal Metal1-Metal3 -clock Metal1-Metal3
global_route -congestion_report_file $out/eco_congestion.rpt -allow_congestion
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal3 -verbose 1

# Only the ECO's nets are taken from this session, so the held nets go back
# to plain nets without wires before the DEF is written.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $out/eco_scratch.def
