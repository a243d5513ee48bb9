# The derivative's netlist drives each scan output through a buffer of a
# constant, and the stitched chains leave those buffers driving nothing.
# Each is removed, with the tie cell behind it once that drives nothing.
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

# A tie cell that feeds distant reset pins is grown into a buffer tree whose
# nets carry no arrival, so no later repair sees their slew, and one such
# tree reached across the residue rows with a 1.7 ns edge. Each load gets its
# own tie beside it instead.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

# The channel between the two residue rows takes both rows' pins, their read
# registers and the residue store's logic, and placement filled it to 52%.
# A repair's buffer pair across the lower row then found no room for its
# route at the channel's mouth and was led 1.5 mm round the row's west end,
# 1.14 ns at the far pin. As in release 2.4, its cells are held to 40% of
# the area while placement spreads them, and the blockage goes again before
# legalisation (place_repair_start.tcl).
set residue_channel_density 40
set residue_mouth 40.0
set dbu [$block getDbUnitsPerMicron]
set lower_row [[$block findInst {u_residue_store.gen_sram\[2\].u_sram.u_macro}] getBBox]
set upper_row [[$block findInst {u_residue_store.gen_sram\[1\].u_sram.u_macro}] getBBox]
set residue_channel [list [expr {[$lower_row xMin] / double($dbu) + $residue_mouth}] [expr {[$lower_row yMax] / double($dbu)}] \
    [expr {[$upper_row xMax] / double($dbu) - $residue_mouth}] [expr {[$upper_row yMin] / double($dbu)}]]
create_blockage -region $residue_channel -max_density $residue_channel_density
puts "residue channel: cells held to $residue_channel_density% over $residue_channel"
