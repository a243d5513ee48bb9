include = "signoff/spot_engine_150lp.limits.toml"
design = "$src/design.json"

# the mutant proofs of a design this size take up to a minute on a loaded machine
patience = 3

# release 2.4: release 2.2's design and bench with the power patch and the
# RTL repair, built from RTL (make g150t-source); power is judged on workload_trim, and
# -D workload=... measures another run of the bench
[vars]
src = "build/g150t/src"
flow = "build/g150t/flow"
workload = "test=workload_trim"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final_filled.gds"

# the chip's TopMetal2 straps land on the five trunks of each rail at the
# south and north edges; power is taken over the peak window of the workload
# run with the trims set to a mix of values
[power]
workload = "$workload"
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
sdc = ["grade150t/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["grade150t/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["grade150t/constraints/shift.sdc"]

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

# a drop-in for release 2.2: ports, pin shapes and order and the outline
# are release 2.2's (its final DEF)
[frozen]
start = "build/g150lp/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 2.4 in the place of releases 2.1 to 2.3, whose ports, pins and outline are equal"
