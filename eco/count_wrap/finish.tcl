source flow/common.tcl
source flow/settings/route.tcl
read_libraries slow
set out $env(ECO_OUT)
read_def $out/eco_routed.def

# metal fill again on the layers that the ECO routed, and only there
exec python3 flow/fill_rules.py $platform/fill.json $out/fill.json Metal4 Metal5 TopMetal1 TopMetal2
density_fill -rules $out/fill.json

check_antennas
check_routed_wiring

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $out/6_final.v
