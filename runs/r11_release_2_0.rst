Run r11: release 2.0, the 150 MHz grade
=======================================

Run r11 built commit 41645d3 from a fresh clone with an empty build folder,
with version 1.6d of the sign-off command and ``THREADS=8``, and ran ``make
signoff SIGNOFF_FLAGS=--record``: release 1.0's flow to its views, the ECO and
release 1.1's views, the grade's flow to its views, the whole sign-off of
``signoff/spot_engine_150.toml``, the grade's own checks, its manifest and its
timing-model table. ``signoff run signoff/spot_engine_150.toml --release``
then judged the same build. CI on a clean clone of the same commit, with an
empty HOME, ran beside it.

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record`` (builds, sign-off, own
       checks, manifest, table)
     - 43 minutes (2,561 s; drc alone 1,774 s)
     - SIGNOFF OPEN, 28 passed; open: drc (TM2.c); make exit 0, every own
       check passed
   * - ``signoff run --release``
     - 17 minutes (990 s; drc 984 s)
     - SIGNOFF FAIL, 29 passed, record 26 of 26; failed: drc (TM2.c), the
       listed item, since a release admits nothing open
   * - ``.ci/run`` on a clean clone, empty HOME
     - 26 minutes (1,537 s), beside the release run
     - ``28 passed, 0 failed``

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 87 s
   PASS  slack        63 of 63 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 189 s
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
           control: 95 % (at least 70), 19 of 20 caught
   PASS  frozen       4 of 4 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 307 s
           lines 98.662 % (885 of 897), branches 97.696 % (424 of 434)
   PASS  power        4 of 4 items passed, 402 s
           total: 67.55 mW on the run test=workload, mode func, corner slow_1p08V_125C
           period/core_clk: the workload runs core_clk at 6.666 ns, and the mode func signs it off at 6.666 ns
   PASS  ir           2 of 2 items passed, 536 s
           drop/VDD: 0.39657 % (at most 1.6); drop/VSS: 0.4262 % (at most 1.6)
   PASS  lvs          11 of 11 items passed, 717 s
   OPEN  drc          3 of 4 items passed, 1774 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   SIGNOFF OPEN spot_engine_150 (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

The release run's lines:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 180 s
   PASS  frozen       4 of 4 items passed, 197 s
   PASS  lvs          11 of 11 items passed, 637 s
   FAIL  drc          3 of 4 items passed, 984 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL spot_engine_150 (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable on a clone, which has no locked files
beside it; the working checkout's ``signoff lock`` passed on the same
commit. The record check wrote the grade's 24 figures to
``runs/signoff.csv`` in that run and compared them in the release run.

Against release 1.1
-------------------

Release 1.1's figures are from run r08, the grade's from this run, both by
sign-off unless an own check is named. Slack:

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - release 1.1 (r08) (ns)
     - release 2.0 (r11) (ns)
     - change (ns)
   * - setup
     - bist
     - fast_1p32V_m40C
     - 2.803
     - 2.130
     - -0.674
   * - setup
     - bist
     - slow_1p08V_125C
     - 0.449
     - 0.483
     - +0.034
   * - setup
     - bist
     - typ_1p20V_25C
     - 2.343
     - 1.770
     - -0.573
   * - setup
     - func
     - fast_1p32V_m40C
     - 2.803
     - 2.130
     - -0.674
   * - setup
     - func
     - slow_1p08V_125C
     - 0.449
     - 0.483
     - +0.034
   * - setup
     - func
     - typ_1p20V_25C
     - 2.343
     - 1.770
     - -0.573
   * - setup
     - shift
     - fast_1p32V_m40C
     - 15.446
     - 16.080
     - +0.634
   * - setup
     - shift
     - slow_1p08V_125C
     - 10.126
     - 11.568
     - +1.442
   * - setup
     - shift
     - typ_1p20V_25C
     - 13.515
     - 14.450
     - +0.935
   * - hold
     - bist
     - fast_1p32V_m40C
     - 0.098
     - 0.119
     - +0.021
   * - hold
     - bist
     - slow_1p08V_125C
     - 0.325
     - 0.302
     - -0.023
   * - hold
     - bist
     - typ_1p20V_25C
     - 0.195
     - 0.197
     - +0.002
   * - hold
     - func
     - fast_1p32V_m40C
     - 0.098
     - 0.119
     - +0.021
   * - hold
     - func
     - slow_1p08V_125C
     - 0.325
     - 0.302
     - -0.023
   * - hold
     - func
     - typ_1p20V_25C
     - 0.195
     - 0.197
     - +0.002
   * - hold
     - shift
     - fast_1p32V_m40C
     - 0.098
     - 0.119
     - +0.021
   * - hold
     - shift
     - slow_1p08V_125C
     - 0.345
     - 0.302
     - -0.042
   * - hold
     - shift
     - typ_1p20V_25C
     - 0.195
     - 0.197
     - +0.002

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r08)
     - release 2.0 (r11)
   * - core clock
     - 7.692 ns
     - 6.666 ns
   * - worst setup slack, slow, func and bist
     - +0.449 ns
     - +0.483 ns
   * - worst hold slack, every mode, fast
     - +0.098 ns
     - +0.119 ns (slow +0.302 ns)
   * - worst recovery slack, slow, func (``scripts/async_slack.py``)
     - +1.022 ns
     - +2.460 ns
   * - worst removal slack, fast, func
     - +0.223 ns
     - +0.220 ns
   * - power at the peak workload, slow
     - 58.50 mW
     - 67.55 mW (clock 19.44 mW)
   * - static drop at that power, VDD / VSS
     - 0.342% / 0.353%
     - 0.397% / 0.426%
   * - idle standard-cell power (own check)
     - 4.9%
     - 4.7%
   * - cells at synthesis (all, and without buffers and ties)
     - 40,417 / 38,849
     - 41,223 / 39,706
   * - flops
     - 7,227
     - 7,457
   * - placed cells, with clock tree, repair and spares
     - 61,184
     - 61,004
   * - utilization, synthesized cells at freeze (own check)
     - 62.43%
     - 62.2% (reported)
   * - utilization, placed (sign-off)
     - 65.90%
     - 66.42%
   * - wire length
     - 4,202 mm
     - 4,326 mm
   * - core clock insertion, slow, registers (own check ``check-clocks``)
     - 2.36 to 2.63 ns
     - 2.42 to 2.78 ns
   * - core clock insertion, typical, registers
     - 
     - 1.54 to 1.79 ns
   * - largest skew within a core clock tree, slow
     - 0.268 ns (beam 2)
     - 0.248 ns (ungated core registers)
   * - register clock insertion, slow
     - 4.08 to 4.16 ns
     - 3.83 to 3.84 ns
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - DRC (kit decks, density)
     - clean but TM2.c
     - clean but TM2.c
   * - LVS
     - clean
     - clean
   * - scan chains
     - 16, longest 468
     - 16, longest 482 (7,457 scan flops)
   * - BIST in netlist simulation
     - 15,422 cycles
     - 15,422 cycles, 24 of 24 injected faults found
   * - mutants, all and control
     - 22 of 30, 17 of 20 (register-file draw)
     - 28 of 30, 19 of 20 (all modules)
   * - coverage, lines and branches
     - 98.6%, 97.7%
     - 98.7%, 97.7%

Release 1.1's typical-corner clock figures were not reported in run r08,
whose clock check read the slow and fast corners.

The grade's own checks
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-release-1.0``, ``check-release-1.1``
     - release 1.0's 13 views equal run r06's manifest, release 1.1's equal
       run r08's
   * - ``check-bist-clock-1.1``
     - release 1.1's BIST reads met with the launch on B_BIST_CLK
   * - ``g150-abstract``
     - the grade's LEF equals release 1.1's block for block, 387 PIN blocks
       and all outside them; antenna data differ on 355 pins. Fails on
       ``pix_valid[0]`` moved, as it must
   * - ``g150-workload-period``
     - 33,919 to 43,738 ns over 1,473 core cycles, 6.666 ns a cycle; fails
       on release 1.1's bench (7.690 ns), as it must
   * - ``g150-check_floorplan``
     - floorplan, abstract and scan targets met, utilization 62.2% reported
   * - ``g150-layout-checks``
     - utilization 62.87% at the spares stage (reported), decap 10.2% of the
       free row area, 218 spare groups over 179 squares of logic, clock
       trees within bounds at the slow, typical and fast corners
   * - ``g150-macro-clocks``
     - every SRAM clocked 0.17 to 0.59 ns before its earliest read
       register, BIST clocks on B_CLK's net; read registers at most 45 um
       from their DOUT pins (27 um on average); fails on a 1 ns lead, as it
       must
   * - ``g150-fill-timing``
     - wire capacitance +2.23%; setup at least +0.665 ns in func and BIST,
       hold at least +0.107 ns
   * - ``g150-scan-shift``, ``g150-four-state``, ``g150-bist-netlist``
     - BENCH PASS each
   * - ``g150-equiv``
     - EQUIVALENT
   * - ``g150-check-idle-power``
     - 4.7% of the workload's standard-cell power
   * - manifest, timing-model table
     - 13 views; the models' clock to output at fast is below slow at every
       interface

Worst paths
-----------

The worst setup and hold path of each mode, from sign-off's reports
(``scripts/worst_paths.py``):

.. code-block:: text

   setup bist slow_1p08V_125C: slack 0.483 ns
     from gen_beam[4].u_beam.u_bit_window.read_pending[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   gen_beam[4].u_beam.u_bit_window.window[12]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 2.778 ns, capture clock at 9.144 ns
     data path 5.458 ns in 19 pins, 14 on buffers or delay cells; largest steps:
       0.524 ns  gen_beam[4].u_beam.u_bit_window.read_pending[1]$_DFF_PP0_/Q (sg13g2_sdfrbp_2)
       0.482 ns  load_slew19138/X (sg13g2_buf_2)
       0.481 ns  remap21388/Y (sg13g2_nor2b_2)

   hold bist fast_1p32V_m40C: slack 0.118 ns
     from u_mbist.compare_zeros[19]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_residue_store.gen_sram[1].u_sram.b_dout[12]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 1.087 ns, capture clock at 1.234 ns
     data path 0.192 ns in 3 pins, 1 on buffers or delay cells; largest steps:
       0.141 ns  u_mbist.compare_zeros[19]$_DFF_PP0_/Q (sg13g2_sdfrbp_1)
       0.051 ns  hold23394/X (sg13g2_buf_1)
       0.000 ns  u_residue_store.gen_sram[1].u_sram.b_dout[12]$_DFF_PP0_/SCD (sg13g2_sdfrbp_1)

   setup func slow_1p08V_125C: slack 0.483 ns
     from gen_beam[4].u_beam.u_bit_window.read_pending[1]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   gen_beam[4].u_beam.u_bit_window.window[12]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 2.778 ns, capture clock at 9.144 ns
     data path 5.458 ns in 19 pins, 14 on buffers or delay cells; largest steps:
       0.524 ns  gen_beam[4].u_beam.u_bit_window.read_pending[1]$_DFF_PP0_/Q (sg13g2_sdfrbp_2)
       0.482 ns  load_slew19138/X (sg13g2_buf_2)
       0.481 ns  remap21388/Y (sg13g2_nor2b_2)

   hold func fast_1p32V_m40C: slack 0.118 ns
     from u_mbist.compare_zeros[19]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_residue_store.gen_sram[1].u_sram.b_dout[12]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 1.087 ns, capture clock at 1.234 ns
     data path 0.192 ns in 3 pins, 1 on buffers or delay cells; largest steps:
       0.141 ns  u_mbist.compare_zeros[19]$_DFF_PP0_/Q (sg13g2_sdfrbp_1)
       0.051 ns  hold23394/X (sg13g2_buf_1)
       0.000 ns  u_residue_store.gen_sram[1].u_sram.b_dout[12]$_DFF_PP0_/SCD (sg13g2_sdfrbp_1)

   setup shift slow_1p08V_125C: slack 11.544 ns
     from rst_strip_n (input port clocked by core_clk)
     to   u_strip_fill.count[14]$_DFFE_PP0P_ (recovery check against rising-edge clock core_clk)
     group asynchronous; launch clock at 22.693 ns, capture clock at 42.431 ns
     data path 6.763 ns in 42 pins, 40 on buffers or delay cells; largest steps:
       0.243 ns  rebuffer11187/X (sg13g2_buf_1)
       0.228 ns  rebuffer11153/X (sg13g2_buf_2)
       0.218 ns  fanout22711/X (sg13g2_buf_2)

   hold shift fast_1p32V_m40C: slack 0.118 ns
     from u_mbist.compare_zeros[19]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_residue_store.gen_sram[1].u_sram.b_dout[12]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 1.087 ns, capture clock at 1.234 ns
     data path 0.192 ns in 3 pins, 1 on buffers or delay cells; largest steps:
       0.141 ns  u_mbist.compare_zeros[19]$_DFF_PP0_/Q (sg13g2_sdfrbp_1)
       0.051 ns  hold23394/X (sg13g2_buf_1)
       0.000 ns  u_residue_store.gen_sram[1].u_sram.b_dout[12]$_DFF_PP0_/SCD (sg13g2_sdfrbp_1)

The setup path is beam 4's bit-window select: ``read_pending[1]`` fans out
to the 128 window bits through 14 buffers. The hold path in every mode is a
scan input at a residue read register, whose only cell is a hold buffer. In
shift the worst setup is the strip reset's recovery through the test bypass,
with 11.5 ns to spare.

Layout and congestion
---------------------

.. image:: ../doc/layout_150.png

.. image:: ../doc/congestion_150.png

The strip SRAM rows fill the west zone and the residue pairs lie below them;
the read registers sit in the channels under each row. The map is the wire
demand estimated from the placed pins over the global-routed database
(``flow/congestion_picture.tcl``). Demand is highest in the channels' mouths
and over the east logic. The global router's log gives no overflow figure,
so none is quoted; the routed design has no router violation, short or open
(sign-off routing).

Views
-----

``make g150-release-manifest`` listed release 2.0's 13 views:

.. code-block:: text

   # generated by scripts/release_manifest.py from build/g150/flow/views
   # file                              bytes sha256                                                            view
   spot_engine.gds                 123788398 b22ff30a423ab50fbcbca5410f0b8997b6e949f1c92b8e010cfba7a82835bb3c  layout, filled
   spot_engine.lef                    182538 d4cec9f902c708aea8a01177106505adcca733b395fa6478e0580d68c4a6679a  abstract
   spot_engine_slow.lib              1036401 eda122b41e36ae6a69cda52a1fd33e9c9d58f135b2ee1a988990bbd18a7c4d9b  timing model, slow
   spot_engine_typ.lib               1047330 25b8d2d7bba64ef2b0d3dce699684a42071b548242f91c09ef317617972afb57  timing model, typ
   spot_engine_fast.lib              1022685 862ace8e693ad730eff1d4ac2458d0e2fdc61085bb2006567a36bfcb90add39a  timing model, fast
   spot_engine.v                     8405003 6c4d0d6b9093ea2743828e5038fa64afcd72fdbda1e93f9932bfc01138fca0fd  netlist
   spot_engine_slow.spef           102069876 154bb7e3e907969d142e271de3fc4332ce7655a5422827f495dd352012ef079d  parasitics, slow
   spot_engine_typ.spef            102069860 f3e2f46fa38a704144e871bf14f613d85f6871bdc3eb82f0ad87f3b0e8d4c148  parasitics, typ
   spot_engine_fast.spef           102069874 33cb2db51e9919f143cd9c3d5ee8e4dbb92ab7ddc7ef7f1a1f98921d1c612890  parasitics, fast
   spot_engine_func.sdc               204205 da613617b4ae36940f9e4d1307ca0ec71deeafec84c684b10286e39f018cb44f  constraints, func
   spot_engine_bist.sdc               207641 265310e113c534f4b10d5868f0a42b246a3289dc942060eb97ec78de6341c6ff  constraints, bist
   spot_engine_shift.sdc              173264 4ead06c7b463ff90354a924fbd5508d51bc3ff645d6233e0c841758a1d9bf0bf  constraints, shift
   spot_engine_spares.csv              30659 8ca8cd7bb35a5890ba3935272cc20d92b6759ed8f61bb87667b0ab13b7c92a37  spare groups

What was not run
----------------

The grade's bench at the RTL in both simulators (``make g150-bench``, the
twelve runs of release 1.1's bench, count_wrap included) is not part of
``make signoff``; sign-off's bench covers the eleven design-file runs at
6.666 ns. It was run once on the same RTL in the working checkout after the
release run: 24 of 24 passed, in 97 s. Static timing across the
chip with the grade's views was not run, as for the earlier releases.

Shift figures (added with run r13)
----------------------------------

The shift rows of the table above are sign-off's setup items of this run,
for example ``setup/shift/slow_1p08V_125C 11.568 ns``, whose worst path runs
from ``scan_en`` to a scan flop's SCE pin. The worst-path excerpt above took
the first path of sign-off's shift setup report, which is the recovery check
of ``rst_strip_n`` at ``u_strip_fill.count[14]`` (path group asynchronous),
+11.544 ns at the slow corner, +15.898 ns fast and +14.341 ns typical. Both
come from this run's sign-off of one database. Sign-off's slack check was run
twice more on the same database (views equal to this run's manifest), with
the same 63 items to the last digit and the same reports, so its shift
timing repeats. ``scripts/worst_paths.py`` now names such a path recovery or
removal and gives the worst setup and hold path apart from it.
