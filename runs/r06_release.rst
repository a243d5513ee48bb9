Release 1.0: whole sign-off and the release bars
================================================

Run r06 is the release run of commit d462452. A fresh clone of main with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``,
which built synthesis to the filled GDS and hand-off views, ran the whole
sign-off with ``--record`` (this run's figures are runs/signoff.csv), the
project's own checks, the views' manifest and the timing-model table. Then
``signoff run signoff/spot_engine.toml --release --out
build/signoff_release`` judged the same build.

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - verdict
   * - ``make signoff`` (flow to views, about 6 minutes; sign-off, 33 minutes,
       most of it in drc; own checks, manifest and timing models)
     - 39 minutes (2,339 s)
     - SIGNOFF OPEN, 28 passed; open: drc
   * - ``signoff run --release``
     - 17 minutes (1,043 s)
     - SIGNOFF FAIL, 29 passed; failed: drc (TM2.c)

.. code-block:: text

   PASS  slack        63 of 63 items passed, 113 s
   PASS  electrical   28 of 28 items passed, 105 s
   PASS  power        4 of 4 items passed, 464 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  lvs          11 of 11 items passed, 810 s
   OPEN  drc          3 of 4 items passed, 1964 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... power_mw=58.5 period_ns=7.692 setup_slack_ns=0.44858 hold_slack_ns=0.097671 ...
   SIGNOFF OPEN spot_engine (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The release run printed every check as in the whole run, and the record
check, which the whole run left out because it wrote the record, passed
against it. The release bars allow nothing open, so the pending TM2.c item
fails it. Under ``--release`` the drc check leaves out the kit's extra rules
for a block of over 10,000 cells, which is why it took 17 minutes against
33; the whole run above ran them and found nothing else.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1036 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL spot_engine (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults


Findings closed since r05
-------------------------

Power at the peak load (review case C1). r05 averaged power and drop over the
whole ``workload`` run. The run now prints a window in which all eight lanes
are valid every core cycle and the strip takes a beat every strip cycle, on
the steepest accepted mesh and a bitmap that toggles every pixel, and
``[power]`` takes its bounds from the run's ``FIGURE workload_from_ns`` and
``workload_to_ns`` lines. The idle check divides by the same window.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (whole run)
     - r06 (peak window)
   * - window
     - 20,991 to 70,382 ns
     - 37,539 to 47,298 ns (1,269 core cycles, 976 strip beats)
   * - power, slow corner
     - 49.69 mW
     - 58.50 mW
   * - drop VDD
     - 0.366% (3.95 mV)
     - 0.342% (3.69 mV)
   * - drop VSS
     - 0.340% (3.67 mV)
     - 0.353% (3.81 mV)
   * - worst drop at 1.25 times peak power
     - 0.46%
     - 0.441% (VSS)
   * - idle standard-cell power
     - 2.8%
     - 4.9%

Drop fell on VDD while power rose because the current moved: the window has
the strip fill's registers on the west edge busy, and the whole-run average
had diluted the printing sweeps with the mesh loading. The steepest mesh is
not the mesh of highest power (review case C2, verification document, Peak
workload).

Hold in every mode (C3). r05's ECO repaired hold in func alone, so the worst
hold was 15 ps on a scan path in shift at the fast corner. Two stages after
the ECO now repair hold in shift and in BIST, a session each with the same
0.10 ns margin: shift found 46 endpoints within the margin and took 332 hold
buffers, BIST found none within it and took 10 buffers on endpoints that the
repair pads against coupling. Setup did not move.

.. list-table::
   :header-rows: 1

   * - sign-off hold (ns)
     - r05 slow
     - r05 typ
     - r05 fast
     - r06 slow
     - r06 typ
     - r06 fast
   * - func
     - 0.332
     - 0.195
     - 0.098
     - 0.331
     - 0.195
     - 0.098
   * - bist
     - 0.332
     - 0.195
     - 0.098
     - 0.331
     - 0.195
     - 0.098
   * - shift
     - 0.179
     - 0.079
     - 0.015
     - 0.345
     - 0.195
     - 0.098

With the GDS fill added (``make fill-timing``, the flow's extraction at the
slow and fast corners), hold changes by at most 0.033 ns, on func and BIST at
the slow corner, and rises slightly at the fast corner:

.. list-table::
   :header-rows: 1

   * - flow hold (ns), without and with fill
     - r05 slow
     - r05 fast
     - r06 slow
     - r06 fast
   * - func and bist
     - 0.325, 0.292
     - 0.127, 0.128
     - 0.325, 0.292
     - 0.127, 0.128
   * - shift
     - 0.168, 0.170
     - 0.051, 0.050
     - 0.349, 0.353
     - 0.127, 0.128

The flow's extraction reads less than sign-off's, so its hold figures lie
above sign-off's. The change that fill makes is at most 0.033 ns, inside
sign-off's worst hold of 0.098 ns.

TM2.c (C4) stays open with a ``tool:`` reason, and the integration notes give
the TopMetal2 density that the chip must bring. The density run of the same
drc check reads 0.00% TopMetal2 and passes every other layer: Activ 38.96%,
GatPoly 20.35%, Metal1 41.26%, Metal2 36.93%, Metal3 39.15%, Metal4 43.04%,
Metal5 47.67%, TopMetal1 43.24%.

The hand-off SPEF files of r05 were one nominal extraction written three
times (C5). They are now extracted with the kit's rules and the technology
LEF's via resistances, with capacitance scaled by 1.12 at slow and 0.88 at
fast, as sign-off's parasitics are, and each corner's Liberty view is timed
on its own file.

Worst paths
-----------

From ``scripts/worst_paths.py build/signoff/spot_engine/timing``, setup at
the slow corner and hold at the fast corner of each mode:

.. code-block:: text

   setup func slow_1p08V_125C: slack 0.449 ns
     from u_mbist.expected[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_mbist.fail[18]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 2.702 ns, capture clock at 10.138 ns
     data path 6.572 ns in 23 pins, 9 on buffers or delay cells; largest steps:
       0.547 ns  u_mbist.expected[1]$_DFF_PP0_/Q (sg13g2_sdfrbp_1)
       0.437 ns  _66879_/X (sg13g2_buf_1)
       0.434 ns  _67111_/Y (sg13g2_nand3_1)

   hold func fast_1p32V_m40C: slack 0.098 ns
     from u_mesh_store.addr[7]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_mesh_store.gen_sram[0].u_sram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 1.012 ns, capture clock at 1.129 ns
     data path 0.519 ns in 5 pins, 3 on buffers or delay cells; largest steps:
       0.243 ns  hold23386/X (sg13g2_dlygate4sd3_1)
       0.157 ns  u_mesh_store.addr[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
       0.069 ns  rebuffer13026/X (sg13g2_buf_1)

   setup shift slow_1p08V_125C: slack 10.126 ns
     from scan_en (input port clocked by core_clk)
     to   u_strip_fill.count[0]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 22.689 ns, capture clock at 42.511 ns
     data path 8.099 ns in 25 pins, 6 on buffers or delay cells

The BIST mode's worst setup and hold paths are those of func, and shift's
worst hold path is the same mesh address path.

* Setup in func and BIST is limited by the March test's compare: the expected
  word against the read data of an SRAM, reduced into that SRAM's fail flag
  in one cycle, 23 pins deep with 9 repair buffers, inside the March
  controller. The capture clock arrives 0.26 ns before the
  launch clock, which takes that much from the path's 7.69 ns.
* Hold in every mode is limited by the mesh SRAMs' address inputs, whose
  paths the repair pads with delay cells to its 0.10 ns margin. The worst
  endpoint ends at that margin.
* Setup in shift is limited by the scan enable's buffer tree to 7,226 flops,
  with 10 ns to spare.

Hand-off views
--------------

``build/flow/views/spot_engine_manifest.txt`` of this run:

.. code-block:: text

   # generated by scripts/release_manifest.py from build/flow/views
   # file                              bytes sha256                                                            view
   spot_engine.gds                 121168986 cb296aae20e8a51b9f11e4553c6553b68a6e2c8f21d656a4e0b6a9a621043bc0  layout, filled
   spot_engine.lef                    180002 b4ad80e65fededeed52d726b79a35c78cf91fd0b9dd62ba003ebbe00f98359c7  abstract
   spot_engine_slow.lib              1041180 ca4a53bf0f4aeac33bd73f3f5a6a146bc49223e35a73031c345710780eac7e59  timing model, slow
   spot_engine_typ.lib               1048596 67849360a903ea10f8d847c53c168224649ea98b3b554da6eda97fec176baaab  timing model, typ
   spot_engine_fast.lib              1038937 ad846417134be11887fe9c51c0f157026087e67e92aad8fa60e0cb9f7b92fdf6  timing model, fast
   spot_engine.v                     8187311 1c88262789065d9a1e6d0ec3779dcd8028d430d956d18b4db9e44c37171c1170  netlist
   spot_engine_slow.spef            97475433 8daffae2b76c3ec68662cdb1d5ed198ddbfb7182cf1eaf06b493a7f6cf172d6d  parasitics, slow
   spot_engine_typ.spef             97475447 1650d5be5c517261feeb52409837747d4c5c6130a10ce4d49a048d454854a322  parasitics, typ
   spot_engine_fast.spef            97475446 68121e2c299542178d75f0a4d333a2e9763c5640aece9d7d8a821c0839a7de02  parasitics, fast
   spot_engine_func.sdc               196711 e6691ce741c8d9157ba764dc50e01bca774a03b22fb7ad7a20d5520b83fd2b8b  constraints, func
   spot_engine_bist.sdc               200147 541763c928bdd7efd1bfcdc2dc267b0954765dbf3896c561df6db100c9fca28d  constraints, bist
   spot_engine_shift.sdc              177860 08ccba72623bc6bcd9b5cfdcdbc0209de41a7c0485082a94668d3a2ccacab889  constraints, shift
   spot_engine_spares.csv              30654 e5bfa89f735d02b2c140ac6318b2aa4bb22e8cc92a836d38dd9c1a01fd2f9802  spare groups

The GDS, LEF, netlist and SDC files are equal to those of the trial build of
the same stages (``build/flow_hold``), so the flow repeats exactly on 8
threads.

Differences from the README of r05
----------------------------------

* Hold: 0.015 to 0.098 ns, from the hold stages of the test modes.
* Power: 49.7 to 58.50 mW and drop 0.37% to 0.353%, from the peak window
  and the steepest mesh. Idle share 2.8% to 4.9% for the same reason.
* Setup 0.449 ns, utilization, die, decap (5.50%), spares (218 groups over
  182 squares of logic, one more square counted as logic than in r05) and
  DRC, LVS, antennas and routing are unchanged.

Not run in this record: the CI step list, which ran separately on a clean
clone of the same commit (12 passed, 0 failed, 13.6 minutes).
