include = "signoff/spot_engine_150lp.limits.toml"
design = "$src/design.json"

# the mutant proofs of a design this size take up to a minute on a loaded machine
patience = 3

# release 2.2: the beam trim, a functional ECO on release 2.1's final
# database (make trim-final), with the patched design, bench and model that
# make trim-source copies into the build folder
[vars]
src = "build/trim/src"
flow = "build/trim/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final_filled.gds"

# the chip's TopMetal2 straps land on the five trunks of each rail at the
# south and north edges; power is taken over the peak window of the workload
# run with the trims set to a mix of values
[power]
workload = "test=workload_trim"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [
    ["TopMetal1", 285.32, 10.00],
    ["TopMetal1", 785.32, 10.00],
    ["TopMetal1", 1285.32, 10.00],
    ["TopMetal1", 1785.32, 10.00],
    ["TopMetal1", 2285.32, 10.00],
    ["TopMetal1", 285.32, 1940.48],
    ["TopMetal1", 785.32, 1940.48],
    ["TopMetal1", 1285.32, 1940.48],
    ["TopMetal1", 1785.32, 1940.48],
    ["TopMetal1", 2285.32, 1940.48],
]
sources.VSS = [
    ["TopMetal1", 315.32, 10.00],
    ["TopMetal1", 815.32, 10.00],
    ["TopMetal1", 1315.32, 10.00],
    ["TopMetal1", 1815.32, 10.00],
    ["TopMetal1", 2315.32, 10.00],
    ["TopMetal1", 315.32, 1940.48],
    ["TopMetal1", 815.32, 1940.48],
    ["TopMetal1", 1315.32, 1940.48],
    ["TopMetal1", 1815.32, 1940.48],
    ["TopMetal1", 2315.32, 1940.48],
]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["eco/beam_trim/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["eco/beam_trim/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/beam_trim/constraints/shift.sdc"]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["strip_*", "rst_strip_n"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["pix_*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["s_axi_*", "core_clk", "rst_core_n", "rst_reg_n", "reg_clk_out"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_*"]
driver = "sg13g2_buf_4"
load_ff = 10

# buffer handshake between the strip and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_strip_fill.full*", "u_strip_fill.link_held", "u_strip_fill.error_request", "u_sweep_seq.free*", "u_sweep_seq.link_hold", "u_sweep_seq.u_error_sync.q"]
reason = "toggles and levels of the buffer link and the strip error handshake, each through a sync_2ff"

# resets are asynchronous pins, each released through its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_strip_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins"

# in shift the reset synchronizers pass the pins through, so scan controls the resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "rst_strip_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# the slave answers every access with OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, as the interface document states"

# registers are word addressed
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are word addresses, so their two low bits are not read"

# The ECO adds cells where fill cells stood and moves no other cell. The
# clock tree gains the trim's registers as sinks, BEAM_TRIM's byte gates and
# new leaf buffers, and the write data and strobe registers of bits 31 to 16,
# which release 2.1 left out since no field read them.
[frozen]
start = "build/g150lp/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.u_beam_trim.*", "gen_beam*.u_beam.u_mesh_interp.u_trim_copy.*", "eco_trim_clock.*",
    "u_reg_file.u_axi_lite_slave.write_data[16]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[17]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[18]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[19]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[20]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[21]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[22]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[23]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[24]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[25]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[26]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[27]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[28]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[29]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[30]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_data[31]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_strobe[2]$_DFFE_PP0P_", "u_reg_file.u_axi_lite_slave.write_strobe[3]$_DFFE_PP0P_"]
reason = "BEAM_TRIM's 32 registers with their four byte gates, the eight beams' four copy registers each, the 18 write data and strobe registers of bits 31 to 16, and the leaf buffers that the ECO adds are the clock tree's only additions"

# cells of the ECO's trial (build/trim/flow/7_5_bist.added, 1,063): the
# patch's cells, the repeaters of the 32 trim nets and the repairs' buffers
[[goal]]
figure = "cells_added"
max = 1063

# no logic, clock, spare or decap cell moves
[[goal]]
figure = "cells_moved"
max = 0

# the nets that the ECO routes again: its list (build/trim/flow/7_5_bist.rerouted,
# 1,435, one of them unchanged in the end) and the 283 nets that the router
# routed again around them with their pins as they were (make trim-nets), 1,717
# in all; sign-off's frozen check counts 1,718 on the same two DEFs
[[goal]]
figure = "nets_rerouted"
max = 1718
