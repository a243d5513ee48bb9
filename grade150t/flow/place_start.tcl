# The channel between the two residue rows takes both rows' pins, their read
# registers and the residue store's logic. Filled as densely as the rest of
# the core (58% after global placement), it left no room for routes or late
# buffers: nets were led round a row, and weak drivers were left with up to
# 1,100 um of wire. Its cells are held to 40% of the area while placement
# spreads them, and the blockage goes again before legalisation
# (place_repair_start.tcl), since the read registers are fixed under it.
set residue_channel_density 40
set residue_mouth 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower_row [[$block findInst {u_residue_store.gen_sram\[2\].u_sram.u_macro}] getBBox]
set upper_row [[$block findInst {u_residue_store.gen_sram\[1\].u_sram.u_macro}] getBBox]
set residue_channel [list [expr {[$lower_row xMin] / double($dbu) + $residue_mouth}] [expr {[$lower_row yMax] / double($dbu)}] \
    [expr {[$upper_row xMax] / double($dbu) - $residue_mouth}] [expr {[$upper_row yMin] / double($dbu)}]]
create_blockage -region $residue_channel -max_density $residue_channel_density
puts "residue channel: cells held to $residue_channel_density% over $residue_channel"
