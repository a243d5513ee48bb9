set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $env(MACROS) {
    read_lef -library $sram/lef/$macro.lef
}

# scan flops are swapped in after the floorplan; clock gates come from the RTL,
# and from synthesis where CLOCK_GATE_CELL names the gate (the flow ties its
# test enable to test_mode)
if {[info exists env(CLOCK_GATE_CELL)] && $env(CLOCK_GATE_CELL) ne {}} {
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
} else {
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $env(THREADS)

# registers stay as written, so that the netlist pairs with the RTL by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules of a patch by difference keep the ports of their text
if {[info exists env(KEEP_MODULES)] && $env(KEEP_MODULES) ne {}} {
    set_keep_hierarchy -in_place {*}$env(KEEP_MODULES)
}

foreach parameter $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $env(TOP) {*}$env(SYNTH_FILES)
# a speed grade's constraints also source the shared files in constraints/,
# which the synthesizer reads only from folders that were opened to it first
if {[info exists env(SYNTH_SDC_READ_DIRS)]} {
    foreach folder $env(SYNTH_SDC_READ_DIRS) {
        read_sdc -read_dir [file normalize $folder] tools/open_folder.sdc
    }
}
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

if {[info exists env(CLOCK_GATE_CELL)] && $env(CLOCK_GATE_CELL) ne {}} {
    set gating_options [list -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS)]
    if {[info exists env(CLOCK_GATE_EXCEPT)] && $env(CLOCK_GATE_EXCEPT) ne {}} {
        lappend gating_options -except $env(CLOCK_GATE_EXCEPT)
    }
    set_clock_gating {*}$gating_options
}

synthesize -stages $env(BUILD_DIR)/synth_stages
if {[info exists gating_options]} {
    write_hints $env(BUILD_DIR)/synth_hints
}
report_results
report_checks -path_count 5 > $env(REPORT_DIR)/synth_paths.rpt
report_cell_usage -flat > $env(REPORT_DIR)/synth_cells.rpt
write_netlist -flat $env(SYNTH_NETLIST)
if {[info exists env(KEPT_NETLIST)] && $env(KEPT_NETLIST) ne {}} {
    write_netlist $env(KEPT_NETLIST)
}
