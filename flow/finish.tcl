source flow/common.tcl
flow_settings route
read_stage $env(FINISH_FROM)

# plain fill cells in the gaps that decap left
filler_placement $filler_cells
global_connect
check_placement

# Metal fill to the density rules. TopMetal2 belongs to the chip, so the
# block's copy of the rules leaves it out.
exec python3 flow/fill_rules.py $platform/fill.json $build/fill.json TopMetal2
density_fill -rules $build/fill.json

write_stage 6_final
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build/6_final.v
