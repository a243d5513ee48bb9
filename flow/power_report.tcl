source flow/common.tcl
set stage $env(STAGE)

# the synthesized netlist has ideal clocks and no tree
if {$stage eq "synth"} {
    read_libraries slow
    read_verilog $env(NETLIST)
    link_design $env(TOP)
    read_sdc $::sdc_dir/func.sdc
} else {
    read_stage $stage slow
    set_wire_values
    if {[regexp {^([34]_|5_1_)} $stage]} {
        estimate_parasitics -placement
    } else {
        read_extracted_wires ${stage}_power
    }
    read_constraints func
}

read_vcd -scope spot_engine_tb/dut -nets $env(POWER_VCD)
report_activity_annotation > $env(POWER_REPORT)
report_power -digits 4 >> $env(POWER_REPORT)
