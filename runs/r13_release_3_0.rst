Run r13: release 3.0, the four-beam derivative
==============================================

Run r13 built commit e9c2ade from a fresh clone with an empty build folder,
with version 1.6d of the sign-off command, ``THREADS=8`` and
``SIGNOFF_CORES=5``, and ran ``make signoff SIGNOFF_FLAGS=--record``: release
1.0's flow to its views, the ECO and release 1.1's views, release 2.0's and
release 3.0's flows to their views, then the whole sign-off runs of releases
1.1, 2.0 and 3.0 side by side, and each part's own checks, manifest and
timing-model table. ``signoff run signoff/spot_engine_b4.toml --release``
then judged the same build.

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 85 minutes (5,088 s): builds 13 minutes, the three sign-off runs side
       by side 43 minutes (release 2.0's, the last, ended with its drc check
       at 2,558 s), own checks, manifests and tables 29 minutes
     - make exit 0; every own check of the three parts passed; releases 1.0,
       1.1 and 2.0 equal to the manifests of runs r06, r08 and r11
   * - release 3.0's whole sign-off
     - 27 minutes (its drc check ended at 1,635 s), beside the other two
     - SIGNOFF OPEN, 27 passed; open: drc (TM2.c)
   * - release 2.0's whole sign-off
     - 43 minutes (its drc check ended at 2,558 s)
     - SIGNOFF OPEN, 28 passed; open: drc (TM2.c)
   * - release 1.1's whole sign-off
     - 41 minutes (its drc check ended at 2,472 s)
     - SIGNOFF OPEN, 26 passed; open: mutants, drc (TM2.c), goals (nets
       rerouted)
   * - ``signoff run signoff/spot_engine_b4.toml --release``
     - 12 minutes (730 s; its drc check ended at 726 s)
     - SIGNOFF FAIL, 28 passed, record 26 of 26; failed: drc (TM2.c), the
       listed item, since a release admits nothing open

CI on a clean clone of commit c1688c2 (this record's commit, whose build
files are e9c2ade's), with an empty HOME and nothing else running, passed
33 of 33 steps in 17 minutes (1,008 s).

Release 3.0's whole run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  electrical   28 of 28 items passed, 367 s
   PASS  slack        63 of 63 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 414 s
           lines 98.658 % (882 of 894), branches 97.696 % (424 of 434)
   PASS  rtl          7 of 7 items passed, 518 s
   PASS  clocks       27 of 27 items passed, 578 s
   PASS  lvs          11 of 11 items passed, 956 s
   PASS  power        4 of 4 items passed, 1059 s
           total 35.7 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  gatesim      24 of 24 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1338 s
           drop/VDD 0.26917 % (at most 1.6); drop/VSS 0.30287 % (at most 1.6)
   PASS  mutants      2 of 2 items passed, 1508 s
           all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
           control: 90 % (at least 70), 18 of 20 caught
   OPEN  drc          3 of 4 items passed, 1635 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN spot_engine_b4 (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The release run's lines:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 76 s
   PASS  gatesim      24 of 24 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 203 s
   PASS  lvs          11 of 11 items passed, 464 s
   FAIL  drc          3 of 4 items passed, 726 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL spot_engine_b4 (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable on a clone, which has no locked files
beside it; the working checkout's ``signoff lock`` passes on the same
commit. The three sign-off runs wrote their figures to ``runs/signoff.csv``
side by side: release 3.0's 24 rows are new, and release 1.1's and 2.0's
rows came out equal to those of runs r08 and r11, digit for digit, on their
byte-equal databases.

Against release 1.1
-------------------

Release 1.1 is the eight-beam part at the same clocks. Its figures are from
run r08, which this run's sign-off of release 1.1 repeated on a byte-equal
database; the derivative's are from this run, by sign-off unless an own
check is named. Slack:

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - release 1.1 (ns)
     - release 3.0 (ns)
     - change (ns)
   * - setup
     - bist
     - fast_1p32V_m40C
     - 2.803
     - 2.696
     - -0.107
   * - setup
     - bist
     - slow_1p08V_125C
     - 0.449
     - 0.731
     - +0.282
   * - setup
     - bist
     - typ_1p20V_25C
     - 2.343
     - 2.317
     - -0.026
   * - setup
     - func
     - fast_1p32V_m40C
     - 2.803
     - 2.696
     - -0.107
   * - setup
     - func
     - slow_1p08V_125C
     - 0.449
     - 0.731
     - +0.282
   * - setup
     - func
     - typ_1p20V_25C
     - 2.343
     - 2.317
     - -0.026
   * - setup
     - shift
     - fast_1p32V_m40C
     - 15.446
     - 16.946
     - +1.500
   * - setup
     - shift
     - slow_1p08V_125C
     - 10.126
     - 14.119
     - +3.993
   * - setup
     - shift
     - typ_1p20V_25C
     - 13.515
     - 15.921
     - +2.406
   * - hold
     - bist
     - fast_1p32V_m40C
     - 0.098
     - 0.132
     - +0.034
   * - hold
     - bist
     - slow_1p08V_125C
     - 0.325
     - 0.378
     - +0.053
   * - hold
     - bist
     - typ_1p20V_25C
     - 0.195
     - 0.227
     - +0.032
   * - hold
     - func
     - fast_1p32V_m40C
     - 0.098
     - 0.132
     - +0.034
   * - hold
     - func
     - slow_1p08V_125C
     - 0.325
     - 0.378
     - +0.053
   * - hold
     - func
     - typ_1p20V_25C
     - 0.195
     - 0.227
     - +0.032
   * - hold
     - shift
     - fast_1p32V_m40C
     - 0.098
     - 0.124
     - +0.026
   * - hold
     - shift
     - slow_1p08V_125C
     - 0.345
     - 0.378
     - +0.034
   * - hold
     - shift
     - typ_1p20V_25C
     - 0.195
     - 0.227
     - +0.032

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r08)
     - release 3.0 (r13)
   * - power at the peak workload, slow corner
     - 58.50 mW
     - 35.70 mW
   * - static drop, VDD and VSS
     - 0.342%, 0.353%
     - 0.269%, 0.303%
   * - idle standard-cell power (own check)
     - 4.9%
     - 6.3%
   * - cells at synthesis, buffers and ties aside
     - 38,849
     - 21,702 (22,516 with them)
   * - flops
     - 7,227
     - 4,309
   * - SRAMs
     - 24
     - 16
   * - utilization at freeze, placed (own check)
     - 62.43%, 65.90%
     - 61.7%, 64.9%
   * - die
     - 2,600.64 x 1,950.48 um, 5.07 mm2
     - 2,081.76 x 1,561.14 um, 3.25 mm2
   * - core clock insertion at the slow corner (own check)
     - 2.36 to 2.63 ns
     - 2.13 to 2.35 ns
   * - skew within a tree at the slow corner, registers (own check)
     - 0.001 to 0.268 ns (largest on a beam tree)
     - 0.001 to 0.179 ns (largest on a beam tree)
   * - scan chains, longest
     - 16, 468 flops
     - 8, 593 flops
   * - DRC, LVS, antennas
     - clean but TM2.c, clean, 0
     - clean but TM2.c, clean, 0

The derivative's idle share is higher, as the plan expected, because the
clock trees of the shared units and the polled register port do not halve
with the beams.

Clocks
------

Insertion delay and skew of each tree at the registers and macros, from the
own check ``check-clocks`` on the final layout (``clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - tree
     - pins
     - slow: min to max (ns)
     - slow skew (ns)
     - typical: min to max (ns)
     - typical skew (ns)
   * - beam 0
     - 2 macros
     - 1.727 to 1.888
     - 0.161
     - 1.120 to 1.212
     - 0.092
   * - beam 0
     - 746 registers
     - 2.184 to 2.353
     - 0.169
     - 1.406 to 1.522
     - 0.116
   * - beam 1
     - 2 macros
     - 1.716 to 2.061
     - 0.345
     - 1.115 to 1.316
     - 0.201
   * - beam 1
     - 761 registers
     - 2.185 to 2.349
     - 0.165
     - 1.400 to 1.514
     - 0.114
   * - beam 2
     - 2 macros
     - 1.840 to 1.896
     - 0.057
     - 1.191 to 1.234
     - 0.044
   * - beam 2
     - 761 registers
     - 2.130 to 2.309
     - 0.179
     - 1.373 to 1.496
     - 0.123
   * - beam 3
     - 2 macros
     - 1.897 to 1.941
     - 0.044
     - 1.225 to 1.253
     - 0.028
   * - beam 3
     - 761 registers
     - 2.159 to 2.334
     - 0.175
     - 1.390 to 1.509
     - 0.119
   * - core_clk
     - 77 registers
     - 2.209 to 2.319
     - 0.110
     - 1.415 to 1.482
     - 0.067
   * - mbist
     - 172 registers
     - 2.184 to 2.343
     - 0.160
     - 1.417 to 1.527
     - 0.109
   * - mesh_store
     - 4 macros
     - 2.168 to 2.200
     - 0.031
     - 1.381 to 1.400
     - 0.019
   * - mesh_store
     - 313 registers
     - 2.183 to 2.283
     - 0.099
     - 1.392 to 1.452
     - 0.060
   * - reg_clk
     - 200 registers
     - 3.552 to 3.614
     - 0.063
     - 2.270 to 2.311
     - 0.040
   * - residue_store
     - 8 macros
     - 1.948 to 1.968
     - 0.021
     - 1.243 to 1.257
     - 0.015
   * - residue_store
     - 354 registers
     - 2.245 to 2.353
     - 0.108
     - 1.434 to 1.499
     - 0.065
   * - strip_clk
     - 11 registers
     - 2.208 to 2.209
     - 0.001
     - 1.414 to 1.416
     - 0.002
   * - strip_fill
     - 8 macros
     - 2.191 to 2.262
     - 0.071
     - 1.414 to 1.463
     - 0.049
   * - strip_fill
     - 153 registers
     - 2.212 to 2.337
     - 0.125
     - 1.436 to 1.506
     - 0.070

The register clock is divided from the core clock and reaches its 200
registers about 1.3 ns after the core clock's, as in the released parts.
The SRAMs' clock pins lead their read registers, by the macro clock step
(``b4-macro-clocks``): at the slow corner the strip SRAMs' pins arrive at
1.72 to 2.06 ns and the residue SRAMs' at 1.95 to 1.97 ns.

Worst paths
-----------

The worst setup and hold path of each mode at its sign-off corner, and the
worst recovery and removal path, from sign-off's timing reports
(``scripts/worst_paths.py``):

.. code-block:: text

   setup bist slow_1p08V_125C: slack 0.731 ns
     from u_mesh_store.din_high$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_mesh_store.gen_sram[0].u_sram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 2.298 ns, capture clock at 9.726 ns
     data path 7.213 ns in 30 pins, 21 on buffers or delay cells; largest steps:
       0.652 ns  hold12208/X (sg13g2_dlygate4sd3_1)
       0.625 ns  hold12428/X (sg13g2_dlygate4sd3_1)
       0.394 ns  u_mesh_store.din_high$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)

   recovery bist slow_1p08V_125C: slack 2.739 ns
     from u_strip_reset_sync.sync_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by strip_clk)
     to   u_strip_fill.count[9]$_DFFE_PP0P_ (recovery check against rising-edge clock strip_clk)
     group asynchronous; launch clock at 2.283 ns, capture clock at 12.145 ns
     data path 6.670 ns in 40 pins, 37 on buffers or delay cells; largest steps:
       0.380 ns  u_strip_reset_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
       0.253 ns  load_slew12854/X (sg13g2_buf_4)
       0.235 ns  fanout10923/X (sg13g2_buf_2)

   hold bist fast_1p32V_m40C: slack 0.132 ns
     from gen_beam[1].u_beam.u_dither.carry_choice[3][1]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   gen_beam[1].u_beam.u_dither.code_low[2][2]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 0.888 ns, capture clock at 0.998 ns
     data path 0.126 ns in 2 pins, 0 on buffers or delay cells; largest steps:
       0.125 ns  gen_beam[1].u_beam.u_dither.carry_choice[3][1]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
       0.001 ns  gen_beam[1].u_beam.u_dither.code_low[2][2]$_DFFE_PP0P_/SCD (sg13g2_sdfrbp_1)

   removal bist fast_1p32V_m40C: slack 0.222 ns
     from u_reg_reset_core_sync.sync_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_reg_reset_sync.meta_q$_DFF_PP0_ (removal check against rising-edge clock reg_clk)
     group asynchronous; launch clock at 0.942 ns, capture clock at 1.588 ns
     data path 0.741 ns in 5 pins, 2 on buffers or delay cells; largest steps:
       0.250 ns  hold12107/X (sg13g2_dlygate4sd3_1)
       0.237 ns  hold12108/X (sg13g2_dlygate4sd3_1)
       0.157 ns  u_reg_reset_core_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbp_1)

   setup func slow_1p08V_125C: slack 0.731 ns
     from u_mesh_store.din_high$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_mesh_store.gen_sram[0].u_sram.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 2.298 ns, capture clock at 9.726 ns
     data path 7.213 ns in 30 pins, 21 on buffers or delay cells; largest steps:
       0.652 ns  hold12208/X (sg13g2_dlygate4sd3_1)
       0.625 ns  hold12428/X (sg13g2_dlygate4sd3_1)
       0.394 ns  u_mesh_store.din_high$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)

   recovery func slow_1p08V_125C: slack 2.739 ns
     from u_strip_reset_sync.sync_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by strip_clk)
     to   u_strip_fill.count[9]$_DFFE_PP0P_ (recovery check against rising-edge clock strip_clk)
     group asynchronous; launch clock at 2.283 ns, capture clock at 12.145 ns
     data path 6.670 ns in 40 pins, 37 on buffers or delay cells; largest steps:
       0.380 ns  u_strip_reset_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
       0.253 ns  load_slew12854/X (sg13g2_buf_4)
       0.235 ns  fanout10923/X (sg13g2_buf_2)

   hold func fast_1p32V_m40C: slack 0.132 ns
     from gen_beam[1].u_beam.u_dither.carry_choice[3][1]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   gen_beam[1].u_beam.u_dither.code_low[2][2]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 0.888 ns, capture clock at 0.998 ns
     data path 0.126 ns in 2 pins, 0 on buffers or delay cells; largest steps:
       0.125 ns  gen_beam[1].u_beam.u_dither.carry_choice[3][1]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
       0.001 ns  gen_beam[1].u_beam.u_dither.code_low[2][2]$_DFFE_PP0P_/SCD (sg13g2_sdfrbp_1)

   removal func fast_1p32V_m40C: slack 0.222 ns
     from u_reg_reset_core_sync.sync_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_reg_reset_sync.meta_q$_DFF_PP0_ (removal check against rising-edge clock reg_clk)
     group asynchronous; launch clock at 0.942 ns, capture clock at 1.588 ns
     data path 0.741 ns in 5 pins, 2 on buffers or delay cells; largest steps:
       0.250 ns  hold12107/X (sg13g2_dlygate4sd3_1)
       0.237 ns  hold12108/X (sg13g2_dlygate4sd3_1)
       0.157 ns  u_reg_reset_core_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbp_1)

   setup shift slow_1p08V_125C: slack 14.120 ns
     from scan_en (input port clocked by core_clk)
     to   u_residue_store.gen_sram[2].u_sram.b_dout[2]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 22.375 ns, capture clock at 42.142 ns
     data path 4.024 ns in 23 pins, 6 on buffers or delay cells; largest steps:
       0.583 ns  rebuffer7192/X (sg13g2_buf_2)
       0.503 ns  rebuffer7191/X (sg13g2_buf_2)
       0.445 ns  rebuffer7182/X (sg13g2_buf_1)

   recovery shift slow_1p08V_125C: slack 11.863 ns
     from rst_strip_n (input port clocked by core_clk)
     to   u_strip_fill.count[9]$_DFFE_PP0P_ (recovery check against rising-edge clock core_clk)
     group asynchronous; launch clock at 22.341 ns, capture clock at 42.112 ns
     data path 6.452 ns in 41 pins, 39 on buffers or delay cells; largest steps:
       0.253 ns  load_slew12854/X (sg13g2_buf_4)
       0.235 ns  fanout10923/X (sg13g2_buf_2)
       0.208 ns  load_slew11903/X (sg13g2_buf_4)

   hold shift fast_1p32V_m40C: slack 0.124 ns
     from u_reg_file.mesh_wdata[9]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_sweep_seq.line[12]$_DFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
     group core_clk; launch clock at 0.906 ns, capture clock at 1.034 ns
     data path 0.147 ns in 2 pins, 0 on buffers or delay cells; largest steps:
       0.146 ns  u_reg_file.mesh_wdata[9]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
       0.001 ns  u_sweep_seq.line[12]$_DFFE_PP0P_/SCD (sg13g2_sdfrbp_1)

   removal shift fast_1p32V_m40C: slack 0.178 ns
     from rst_reg_n (input port clocked by core_clk)
     to   u_reg_reset_core_sync.sync_q$_DFF_PN0_ (removal check against rising-edge clock core_clk)
     group asynchronous; launch clock at 0.914 ns, capture clock at 1.041 ns
     data path 0.288 ns in 5 pins, 4 on buffers or delay cells; largest steps:
       0.130 ns  input2134/X (sg13g2_dlygate4sd2_1)
       0.057 ns  load_slew10043/X (sg13g2_buf_1)
       0.051 ns  load_slew11878/X (sg13g2_buf_8)

Review D1 at the final placement
--------------------------------

``make b4-bands`` on the release build:

.. code-block:: text

   band  y_um              density    beam_cells_mm2 beam_centre_y  read_slack   read_register  residue_slack
   0     1163-1546         28.6%      0.0526         1211.8         +4.203       64             +6.025
   1     781-1163          47.9%      0.0535         1035.4         +4.810       64             +4.350
   2     398-781           45.1%      0.0536         794.1          +4.176       64             +4.369
   3     15-398            21.3%      0.0535         505.0          +4.359       64             +4.324
   east zone: 35.7% placed density
   ok    every band at most 75% placed density, strip read and residue link slack at least 0

Global routing ended without overflow, since it runs without
``-allow_congestion``.

Views
-----

``make b4-release-manifest`` listed release 3.0's 13 views:

.. code-block:: text

   # generated by scripts/release_manifest.py from build/b4/flow/views
   # file                              bytes sha256                                                            view
   spot_engine_b4.gds               75733740 f8cb5e0ed32f6c2bcb55fef01bf0fbc1c2a71d4abd23553fa8ba3f14d644a6ed  layout, filled
   spot_engine_b4.lef                 148174 ec69f413e0bed0a2c5b1657b5b30a2d8b06e04a034b7c1170126cd48e375baca  abstract
   spot_engine_b4_slow.lib            763145 984625949a6a6c6dbcf822049aa94e74930358c3679f1adb65de4cb51a697ead  timing model, slow
   spot_engine_b4_typ.lib             768475 a8c41b22859b90389b4a12d54622e36e24d7b50bfce682589b7260ef4be9bd00  timing model, typ
   spot_engine_b4_fast.lib            769355 d3e969445c7dc535dec0ce3a8eff2109bcbe680f5640b7cb4089b89128cf53ef  timing model, fast
   spot_engine_b4.v                  4814461 62fca562cbbc278bdc1f9375093bbcd8222297a8423b433d88de862d588d3b4d  netlist
   spot_engine_b4_slow.spef         60827856 1f65acc5468ff2d80d4d8a2e3508112f20bfa13e71811fc41656d184a4072733  parasitics, slow
   spot_engine_b4_typ.spef          60827880 4e828dfde88ea525df26129d16cd217dbd696a1932a757ec859eb81ba9cbae82  parasitics, typ
   spot_engine_b4_fast.spef         60827975 63cba5e240395a2bc3b63af371fa21fbf948cf20008e1418a25f6e29df3a9de6  parasitics, fast
   spot_engine_b4_func.sdc            151379 1c99d7406180e48c427d880476f34887d775a697da8b7001a1405c38746a0eb0  constraints, func
   spot_engine_b4_bist.sdc            153607 4dc6055d33abd91cea070db9584351caf8be464300fdae59c2c2f4452fc90d8c  constraints, bist
   spot_engine_b4_shift.sdc           122319 dd0b8a87df4f200a815346b17345c84ad6d095b076927d96d8ad2fa4f46fb684  constraints, shift
   spot_engine_b4_spares.csv           17898 50c5465840536fa149f37aec358d7baef1d360097043dc7f7aa237ea60b8e81e  spare groups

The working checkout's build of the same commit gave the same manifest.

What was not run
----------------

Static timing across a chip with the derivative's views was not run, as for
the earlier releases. The chip's TopMetal2 over the block, which TM2.c asks
for, can only be judged at the chip.
