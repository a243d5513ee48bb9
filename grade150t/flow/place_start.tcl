# The netlist drives each scan output through a buffer of a constant, and the
# stitched chains leave those buffers driving nets that keep the ports' names.
# Left in, a later repair strung them into the buffering of the constant, and
# the response ports (s_axi_bresp, s_axi_rresp) no longer matched the
# netlist. Each is removed, with the tie cell behind it once that drives nothing.
set block [ord::get_db_block]
proc driven_loads {net} {
    expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}
}
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    set dead [$output getNet]
    if {$dead ne "NULL" && [driven_loads $dead] > 0} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$dead ne "NULL"} {
        odb::dbNet_destroy $dead
    }
    incr removed
    if {$input ne "NULL" && [driven_loads $input] == 0 && [llength [$input getBTerms]] == 0} {
        set driver [[lindex [$input getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $input
        }
    }
}
puts "place: $removed buffers that drive nothing removed"

# The channel between the two residue rows takes both rows' pins, their read
# registers and the residue store's logic. Filled as densely as the rest of
# the core (58% after global placement), it left no room for routes or late
# buffers: nets were led round a row, and weak drivers were left with up to
# 1,100 um of wire. Its cells are held to 40% of the area while placement
# spreads them, and the blockage goes again before legalisation
# (place_repair_start.tcl), since the read registers are fixed under it.
set residue_channel_density 40
set residue_mouth 40.0
set dbu [$block getDbUnitsPerMicron]
set lower_row [[$block findInst {u_residue_store.gen_sram\[2\].u_sram.u_macro}] getBBox]
set upper_row [[$block findInst {u_residue_store.gen_sram\[1\].u_sram.u_macro}] getBBox]
set residue_channel [list [expr {[$lower_row xMin] / double($dbu) + $residue_mouth}] [expr {[$lower_row yMax] / double($dbu)}] \
    [expr {[$upper_row xMax] / double($dbu) - $residue_mouth}] [expr {[$upper_row yMin] / double($dbu)}]]
create_blockage -region $residue_channel -max_density $residue_channel_density
puts "residue channel: cells held to $residue_channel_density% over $residue_channel"
