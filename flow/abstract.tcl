source flow/common.tcl
read_stage 6_final

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$env(TOP).lef
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/views/$env(TOP).v
