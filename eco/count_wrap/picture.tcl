set platform $env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(MACROS) {
    read_lef $env(SRAM_DIR)/lef/$macro.lef
}
read_def $env(ECO_OUT)/6_final.def

# the ECO's region, its routed nets highlighted and the fill hidden
set block [ord::get_db_block]
set listing [open $env(ECO_OUT)/eco_nets.txt]
while {[gets $listing line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set net [$block findNet [lindex $line 0]]
    if {$net ne "NULL"} {
        gui::highlight_net [$net getName] 0
    }
}
close $listing
gui::set_display_controls "Misc/Fills" visible false
gui::set_display_controls "Layers/Metal4" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
save_image -area {1520 40 1830 600} -resolution 0.25 $env(ECO_OUT)/reports/eco_region.png
