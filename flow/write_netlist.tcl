source flow/common.tcl
read_stage $env(NETLIST_STAGE)

# fill, decap and antenna cells drive nothing and have no model to simulate
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set drives 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend physical [$master getName]
        }
    }
}
puts "netlist: [llength $physical] cell masters that drive nothing left out"

write_verilog -remove_cells $physical $env(NETLIST_OUT)
