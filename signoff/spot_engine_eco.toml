include = "signoff/spot_engine.limits.toml"
design = "build/eco/src/design.json"

# the mutant proofs of a design this size take up to a minute on a loaded machine
patience = 3

# release 1.1: the count-wrap ECO on release 1.0's final database, with the
# patched RTL and bench that make eco-source copies into the build folder
[vars]
flow = "build/eco/flow"

[files]
synth = "build/eco/synth/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final_filled.gds"

# the chip's TopMetal2 straps land on the five trunks of each rail at the
# south and north edges; power is taken over the workload run's peak window
[power]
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# registers are word addressed and no register field lies above bit 15
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "addresses are word addresses, and no writable field uses bits 31 to 16, so their data and strobes are not read"

# Metal-only ECO: cells, places, pins and outline stay, and so does every
# shape from Via3 up. The routes that the ECO changes lie on Metal1 to Metal3.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_11_2_flop_10"]
reason = "the count-wrap flag is made from spare cells with new Metal1 to Metal3 routes only; the spare flop that holds it is the one new sink of the register clock's tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the ECO's plan routes again (build/eco/flow/eco_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 41

# The mutants are drawn in the patched register file. The other modules are
# release 1.0's, whose own run drew over all of them; their submodules go
# with them.

[[mutants.keep]]
module = "axi_lite_slave"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "beam"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "clock_div2"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "clock_mux"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "core_reset_ctrl"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "mbist"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "mesh_store"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "out_format"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "residue_link"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "residue_store"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "sram_2p_256x32"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "strip_fill"
reason = "unchanged from release 1.0"

[[mutants.keep]]
module = "sweep_seq"
reason = "unchanged from release 1.0"
