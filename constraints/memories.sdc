# Mesh reads are two-cycle accesses: the macro sees no access at the middle
# edge, so DOUT holds, and the capture register loads only at the second edge.
# The assertions on read_middle and capture_next in mesh_store check this.
set mesh_dout [get_pins {u_mesh_store.gen_sram*.u_sram.u_macro/A_DOUT*}]
set mesh_capture [get_pins {u_mesh_store.gen_sram*.u_sram.dout*/D}]
set_multicycle_path 2 -setup -through $mesh_dout -to $mesh_capture
set_multicycle_path 1 -hold -through $mesh_dout -to $mesh_capture
