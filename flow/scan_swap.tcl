source flow/common.tcl
flow_settings scan
read_stage 1_floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]

# Every flop of the kit has an asynchronous reset, so each one maps onto the
# same mux-D flop. The instance is rebuilt under its own name, because the
# scan flop has more pins than the one it replaces.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $plain_flop [$master getName]]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

write_stage 2_1_scan
