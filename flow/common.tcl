set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set build $env(BUILD_DIR)


proc read_libraries {} {
    global platform sram env
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $env(MACROS) {
        read_lef $sram/lef/$macro.lef
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $env(MACROS) {
        read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

proc read_stage {stage} {
    global build
    read_libraries
    read_db $build/$stage.odb
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
}
