Run r08: release 1.1, the count-wrap ECO
========================================

Run r08 built commit 452ed21 from a fresh clone with an empty build folder,
with version 1.6d of the sign-off command, and ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``: release 1.0's flow to its views, the
patched copy of the RTL and bench, the ECO on release 1.0's final database,
release 1.1's views, the whole sign-off of ``signoff/spot_engine_eco.toml``,
the project's own checks of release 1.1, its views' manifest and the
timing-model table. Then ``signoff run signoff/spot_engine_eco.toml
--release`` judged the same build (see Release run below).

The ECO
-------

The change is STATUS bit 9 COUNT_WRAP (interface document, STATUS). Its
next state is ``RUN's rise ? 0 : wrap | flag & !clear``, with the wrap taken
as ``sweep_count[15] & !next[15]`` ahead of the clear at RUN's rise, and the
read adds ``flag & (read_address == STATUS)`` to bit 9 of the read data
ahead of the mesh read selection. ``eco/count_wrap/find_nets.py`` simulated
release 1.0's routed netlist from 4,096 random register states and took
each tap by its function: the execute-write and write-address decodes, the
count's bit 15 and its inverted next value, the rising RUN, two parts of the
read-address decode and the read data's bit 9, each on a net that lies on
Metal1 to Metal3 alone and has room under the fanout limit. Three flops'
unused Q_N outputs gave write address bits 8 and 9 and write data bit 9
inverted.

A first placement took the spares nearest to the SWEEP_COUNT registers. The
decode taps lie 200 to 300 um south of them, and their weak drivers (a
nor4_1, a nor2_1, a nor2b_1) broke the 0.75 ns slew limit by up to 1.99 ns
at the slow corner, and one scan enable leaf went over the fanout limit of
8. The ECO therefore gives each gate the free spare nearest to the cells that
drive its inputs, the read decode first, prefers an inverter's output over a
nor4's where both carry the function, and takes the scan enable leaf with
the most room. Sign-off's electrical check then passed, with the worst slew
on an ECO net 0.710 ns.

.. list-table::
   :header-rows: 1

   * - group
     - cells taken
   * - spare_10_1
     - nand_1 (clear address low), nand_2 (read select), nor_3 (read flag), nor_4 (clear address)
   * - spare_10_2
     - mux_7 (scan multiplexer ahead of the flag), nor_4 and inv_6 (read data bit 9)
   * - spare_11_0
     - nand_1 (clear address high), nand_2 (clear), nor_3 (clear data)
   * - spare_11_1
     - nand_1 (clear address middle), nand_2 (hold)
   * - spare_11_2
     - flop_10 (the flag), nand_1 (wrap), nand_2 (set), mux_7 (clear at RUN's rise)

The flag flop takes ``clknet_leaf_29_net303``, the register clock's leaf of
``sweep_count[14]``, and its reset ``net24248``, and sits in scan chain 1
between ``sweep_count[15]`` and ``sweep_count[14]``. The 41 nets that gained
or lost a pin lost their wires; all had used Metal1 to Metal3 only. The
routing session read the edited DEF, turned every other net's wires into
special wiring, and routed the 41 nets on Metal1 to Metal3: 4,114 um of wire
(68 um Metal1, 1,879 um Metal2, 2,166 um Metal3) and 280 vias, with no
violation. Their entries were spliced into the edited DEF, from which the
final database was read, Metal1 to Metal3 were filled again (303,666 fill
shapes, 94 fewer than release 1.0's), and the antenna and wiring checks found
nothing. The GDS took Metal1 to Metal3 fill from the fill script and release
1.0's Activ, Metal4 and Metal5 fill as it was. The whole ECO took about four
minutes.

Masks
-----

``make eco-masks`` compares release 1.0's and 1.1's filled GDS: the cells and
macros stand in the same places, and every layer but Metal1, Via1, Metal2,
Via2 and Metal3 is equal, fill included. This is the ECO's target. Excerpt:

.. code-block:: text

   same   cells: 176298 cells and macros in the same places
   same   Activ 1/0
   same   Activ 1/22
   same   GatPoly 5/0
   change Metal1 8/0: 14.3 um2 differ (allowed)
   change Metal1 8/22: 18.9 um2 differ (allowed)
   change Metal2 10/0: 379.7 um2 differ (allowed)
   change Metal2 10/22: 4015.1 um2 differ (allowed)
   change Via1 19/0: 2.4 um2 differ (allowed)
   change Via2 29/0: 6.2 um2 differ (allowed)
   change Metal3 30/0: 445.9 um2 differ (allowed)
   change Metal3 30/22: 2985.4 um2 differ (allowed)
   same   Via3 49/0
   same   Metal4 50/0
   ...
   PASS

Sign-off's frozen check agrees: 16 of 16 items, cells added, removed, resized
and moved 0, and no change on Via3 to TopMetal2. The one clock-tree change is
the flag's clock pin, listed under ``except``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - verdict
   * - ``make signoff`` (release 1.0's flow to views, the ECO, release 1.1's
       views, sign-off with ``--record``, own checks, manifest, table)
     - 57 minutes (3,406 s; drc alone 1,890 s)
     - SIGNOFF OPEN, 28 passed; open: mutants, drc. make then stopped with exit 2 on the own check ``eco-fill-timing`` (see Own checks)
   * - ``signoff run --release``
     - 21 minutes (1,231 s; drc 1,223 s)
     - SIGNOFF FAIL, 28 passed, record 26 of 26; failed: mutants, drc (TM2.c), goals (nets rerouted), each listed

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 106 s
   OPEN  mutants      16 of 17 items passed, 111 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent) [open: ...]
   PASS  slack        63 of 63 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  gatesim      22 of 22 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  frozen       16 of 16 items passed, 237 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  ir           2 of 2 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 740 s
   OPEN  drc          3 of 4 items passed, 1890 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN spot_engine_eco (not signed off): 28 passed; open: mutants, drc; not applicable: rebuilt, levels, faults, record

At 452ed21 the goal on nets rerouted read 42, the length of the plan's file
with its header line; the frozen check counted 42 and the goal passed. The
plan routes 41 nets, so the goal was set to 41 afterwards (commit d04473e),
and the release run below judges it there.

Release run
-----------

After ``make signoff`` the clone was brought to commit cf07149 (the goal of
41 nets rerouted, its ``tool:`` row, the fill-timing fix and the checks
``eco-nets`` and ``eco-idle-power``), the own checks that had failed or not
run were run on the same build (see Own checks), and ``signoff run
signoff/spot_engine_eco.toml --release --out build/eco/signoff_release``
judged it. The release bars allow nothing open, so the three listed items
fail it; the record check compared the run with the rows that the first run
wrote:

.. code-block:: text

   FAIL  mutants      16 of 17 items passed, 117 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent) [open: ...]
   FAIL  drc          3 of 4 items passed, 1223 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 42 (at most 41) [open: tool: ...]
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL spot_engine_eco (not signed off): 28 passed; failed: mutants, drc, goals; not applicable: rebuilt, levels, faults

The figures equal those of the README; there is no difference to explain.
A clean clone of commit 09a45e2 with an empty HOME then passed CI:
``22 passed, 0 failed`` in 20 minutes (1,209 s).

Before and after
----------------

Release 1.0's column is sign-off's slack check of release 1.0's
configuration on this session's rebuild of release 1.0, whose views equal
run r06's byte for byte (``check-release-1.0``); the other figures of release
1.0 are run r06's. The table is written by ``scripts/slack_table.py``.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - r06 (release 1.0) (ns)
     - r08 (release 1.1) (ns)
     - change (ns)
   * - setup
     - bist
     - fast_1p32V_m40C
     - 2.804
     - 2.803
     - -0.000
   * - setup
     - bist
     - slow_1p08V_125C
     - 0.449
     - 0.449
     - +0.000
   * - setup
     - bist
     - typ_1p20V_25C
     - 2.343
     - 2.343
     - +0.000
   * - setup
     - func
     - fast_1p32V_m40C
     - 2.804
     - 2.803
     - -0.000
   * - setup
     - func
     - slow_1p08V_125C
     - 0.449
     - 0.449
     - +0.000
   * - setup
     - func
     - typ_1p20V_25C
     - 2.343
     - 2.343
     - +0.000
   * - setup
     - shift
     - fast_1p32V_m40C
     - 15.447
     - 15.446
     - -0.001
   * - setup
     - shift
     - slow_1p08V_125C
     - 10.126
     - 10.126
     - +0.000
   * - setup
     - shift
     - typ_1p20V_25C
     - 13.515
     - 13.515
     - +0.000
   * - hold
     - bist
     - fast_1p32V_m40C
     - 0.098
     - 0.098
     - -0.000
   * - hold
     - bist
     - slow_1p08V_125C
     - 0.331
     - 0.325
     - -0.006
   * - hold
     - bist
     - typ_1p20V_25C
     - 0.195
     - 0.195
     - +0.000
   * - hold
     - func
     - fast_1p32V_m40C
     - 0.098
     - 0.098
     - -0.000
   * - hold
     - func
     - slow_1p08V_125C
     - 0.331
     - 0.325
     - -0.006
   * - hold
     - func
     - typ_1p20V_25C
     - 0.195
     - 0.195
     - +0.000
   * - hold
     - shift
     - fast_1p32V_m40C
     - 0.098
     - 0.098
     - -0.000
   * - hold
     - shift
     - slow_1p08V_125C
     - 0.345
     - 0.345
     - +0.000
   * - hold
     - shift
     - typ_1p20V_25C
     - 0.195
     - 0.195
     - +0.000

Hold at the slow corner fell by 6 ps in func and BIST, on the same path as
release 1.0's worst there (mesh read data bit 0 into the read data register,
whose cells and nets the ECO does not touch); the cause was not traced, and
the slow corner's hold slack stays 0.227 ns above the fast corner's. Every
other slack is within 1 ps. At the ECO's own endpoints (the flag's D, the read data's bit 9 and
``sweep_count[14]``'s scan input; ``eco/count_wrap/eco_slack.py``) the worst
setup slack is 3.167 ns (read data bit 9, slow corner, register clock of
15.384 ns) and the worst hold slack 0.248 ns (the scan input, fast corner),
so no hold repair was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r06)
     - release 1.1 (r08)
   * - cells (placed, with fill and decap)
     - 176,298
     - 176,298 (16 spares connected)
   * - registers at synthesis
     - 7,226
     - 7,227
   * - power, peak window, slow corner
     - 58.50 mW
     - 58.505 mW
   * - drop VDD / VSS at peak power
     - 0.342% / 0.353%
     - 0.342% / 0.353%
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - DRC
     - TM2.c open
     - TM2.c open, every other density equal within 0.01%
   * - LVS
     - clean
     - clean
   * - fill timing (setup / hold change with the GDS fill)
     - at most 0.057 / 0.033 ns
     - at most 0.057 / 0.033 ns in func and BIST, 0.141 ns setup in shift (equal to release 1.0's to the ps)
   * - wire length
     - 4,198,230 um
     - 4,201,926 um
   * - nets rerouted
     - 
     - 41 (DEFs and netlists), 42 by sign-off
   * - layers changed
     - 
     - Metal1, Via1, Metal2, Via2, Metal3 and their fill
   * - scan chains
     - 16, longest 467
     - 16, chain 1 468 with the flag
   * - mutants (draw)
     - 27 of 30, 19 of 20 (all modules)
     - 22 of 30, 17 of 20 (register file and top)

Own checks
----------

``make signoff`` ran the own checks of release 1.1 as commit 452ed21 listed
them. All passed but one:

.. list-table::
   :header-rows: 1

   * - own check
     - result in r08
   * - ``check-release-1.0``
     - release 1.0's 13 views equal run r06's manifest byte for byte
   * - ``eco-abstract``
     - release 1.1's LEF equals release 1.0's block for block; only VDD and
       VSS moved to the front of the PIN blocks. It fails on the abstract
       with ``pix_valid[0]`` moved, as it must
   * - ``eco-masks``, ``eco-masks-bad``
     - PASS (excerpt above); fails on Metal2 when it is held, as it must
   * - ``eco-floorplan``, ``check-abstract-bad``
     - floorplan, abstract and scan targets met: 7,226 scan flops in 16
       chains and 1 flop behind a scan multiplexer, longest 468; the check
       fails on a moved pin, as it must
   * - ``eco-layout-checks``
     - decap 5.50% of the row area, spare groups met with 16 cells used in
       5 groups, clock trees within bounds
   * - ``eco-fill-timing``
     - failed: the fill boxes were written to ``build/eco`` while the timing
       session reads them from ``build/eco/flow``. Fixed in commit cf07149
       and run again on the same build: passed, 6 reports, wire capacitance
       +2.34%, setup at least 0.683 ns and hold at least 0.128 ns with the
       fill
   * - ``eco-scan-shift``
     - all 16 chains flushed, lengths 467, 468, 467 (x12), 456, 232
   * - ``eco-four-state``
     - patched RTL and its synthesized netlist pass
   * - ``eco-bist-netlist``
     - synthesized and routed netlists pass, BIST_CYCLES 15,422
   * - ``eco-equiv``
     - EQUIVALENT (exit 0): the ECO's routed netlist against the patched RTL,
       scan_en held at 0
   * - ``eco-bench``
     - all 12 runs pass in both simulators, ``count_wrap`` included
   * - ``eco-bench-routed``
     - ``count_wrap`` passes on the ECO's routed netlist
   * - ``eco-flag-mutants``
     - 12 of 12 caught, the unmutated run passes (699 s)

After commit cf07149 the checks that 452ed21 did not yet list ran on the same
build: ``eco-nets`` (41 nets differ between the two DEFs, 41 in the plan;
fails on a plan with a net left out, as it must) and ``eco-idle-power``
(4.9% of the workload's, at most 15%), then ``eco-manifest`` (13 views) and
``eco-timing-model-table``. Release 1.1's manifest:

.. code-block:: text

   # generated by scripts/release_manifest.py from build/eco/flow/views
   # file                              bytes sha256                                                            view
   spot_engine.gds                 121182318 67ff388d02c5f02a3ac4f13d6a3e48c002d89a63522c58fa78ff6906ea29d7ed  layout, filled
   spot_engine.lef                    180002 c03b7a682ead71cc1dc43079ee11b3fe77b7619e5bbc379f504867b34f974001  abstract
   spot_engine_slow.lib              1041778 854545889c743960a2fa384c4619ef233c6c7c9bd712e3f0c13b0fbb7a72fdd6  timing model, slow
   spot_engine_typ.lib               1048559 d33b15dc8cb410569bce4cbdcdca0d51583d36f9b3e965704f4e8c04f8820ac3  timing model, typ
   spot_engine_fast.lib              1039331 629e5f1d05ab58bb4b6ff0153bc027de4f9f0b3009a364e2d9a546bc6bcc5484  timing model, fast
   spot_engine.v                     8188808 95c3c8d40d38affbf3bacd414b531c6cfa82b33d58ffe46e441e8e2dd3bf1400  netlist
   spot_engine_slow.spef            98739899 7d32187ea33c95cf2669025a9a5522d4c02efbb96bc7cfbf312b3c8cfc919376  parasitics, slow
   spot_engine_typ.spef             98739913 f8f386b2a0aaec72319c766e864438bf26710436deb690315b248b8624450ce7  parasitics, typ
   spot_engine_fast.spef            98739912 fd5f0f1fd985fe8a5aec388de1ab4ddb68043713d4c58da95b082b18ba2de02b  parasitics, fast
   spot_engine_func.sdc               196711 e6691ce741c8d9157ba764dc50e01bca774a03b22fb7ad7a20d5520b83fd2b8b  constraints, func
   spot_engine_bist.sdc               200147 541763c928bdd7efd1bfcdc2dc267b0954765dbf3896c561df6db100c9fca28d  constraints, bist
   spot_engine_shift.sdc              178626 5235b51b29627cef0054b9575fac5f9d17a5bcbd9bb0b65eb7f3b307228e8e0c  constraints, shift
   spot_engine_spares.csv              30658 763b8cab67c1e0a131531f92306b55fbb92f37a6eb13cf6fa3655e8109e60f46  spare groups

Against release 1.0, the GDS, the Liberty, SPEF and netlist views and the
shift SDC changed; the func and BIST SDC are equal byte for byte; the LEF
differs only in the order of the supply PIN blocks; the spare list differs
only in its first line, which names the DEF it was read from.

What was not run, and what is open
----------------------------------

* ``check-utilization`` was not run for release 1.1: the ECO adds no cell,
  so utilization at freeze is release 1.0's.
* The count-wrap run is not one of sign-off's bench runs, because it forces
  the count register from outside; it runs as the own checks ``eco-bench``,
  ``eco-bench-routed`` and ``eco-flag-mutants``.
* Open: TM2.c for both releases (``tool:``), the mutant draw in the register
  file (22 of 30), and sign-off's count of nets rerouted (``tool:``).
