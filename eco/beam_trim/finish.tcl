source flow/common.tcl
flow_settings route
set out $env(TRIM_OUT)
read_libraries slow
read_db $out/$env(FINISH_FROM).odb

# fill cells in the sites left free, and metal fill again on every layer but TopMetal2
filler_placement $filler_cells
global_connect
check_placement
exec python3 flow/fill_rules.py $platform/fill.json $out/fill.json TopMetal2
density_fill -rules $out/fill.json
check_antennas
check_routed_wiring

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $out/6_final.v
