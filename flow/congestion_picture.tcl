set platform $env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(MACROS) {
    read_lef $env(SRAM_DIR)/lef/$macro.lef
}
read_def $env(BUILD_DIR)/$env(STAGE).def

# wire demand estimated from the placed pins (RUDY), over the cells
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution 2.0 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $env(REPORT_DIR)/$env(STAGE)_congestion.png
