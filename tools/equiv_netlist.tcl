source flow/common.tcl
read_libraries
read_verilog $env(EQUIV_LAYOUT_NETLIST)
link_design $env(TOP)

# The chains drive the scan outputs here, while the RTL ties them low, so
# they are taken off this copy as they are off the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $env(EQUIV_REMOVED_PORTS) {
        if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            break
        }
    }
}
write_verilog $env(EQUIV_NETLIST)
