Run r09: the review of release 1.1
==================================

Run r09 answered four questions on the released grade. It rebuilt both
releases with the flow's new stage hooks, timed the strip SRAMs' BIST reads
from the clock that launches them, ran release 1.1's mutants once with a
longer time-out, and traced the slow-corner hold that release 1.1 lost. All
sign-off runs used version 1.6d of the sign-off command, one at a time, and
every make call ran with ``THREADS=4``.

Both releases still build
-------------------------

The flow scripts gained hooks for a speed grade (``flow_settings``,
``flow_hook``, ``SDC_DIR``, ``FLOW_EXTRA``, ``RTL_DIR``). The stage keys
changed, so ``make views eco-layout eco-views`` ran release 1.0's flow from
the floorplan on, then the ECO and release 1.1's views, in 463 s. Release
1.0's 13 views equal run r06's manifest (``check-release-1.0``), and release
1.1's 13 views equal run r08's (the new ``check-release-1.1``, against
``eco/release_1_1_manifest.txt``, the manifest block of the run r08 record).
``check-release-1.1`` fails on a manifest with one digit of the GDS sum
changed, as it must.

The grade's work went on in the same checkout during the run and changed
``flow/spares.tcl``, ``flow/place.tcl``, ``flow/cts.tcl`` and
``flow/settings/cts.tcl``. Each change reran release 1.0's flow from that
stage, and both checks were run again after the last of them:

.. list-table::
   :header-rows: 1

   * - flow as of commit
     - rebuilt
     - elapsed
     - check-release-1.0
     - check-release-1.1
   * - 77da4f0 (the hooks)
     - release 1.0 from the floorplan, the ECO, both releases' views
     - 463 s
     - equal to r06
     - equal to r08
   * - 59e354a
     - release 1.0 from the spares, then both releases' views and the ECO
     - 315 s (with a sign-off run), then 391 s
     - equal to r06
     - equal to r08
   * - 6586d1d
     - release 1.0 from the tree, then both releases' views and the ECO
     - 251 s (with a sign-off run), then 324 s
     - equal to r06
     - equal to r08

BIST reads of the strip SRAMs
-----------------------------

In bist mode each strip SRAM's B_DOUT is launched by B_BIST_CLK from the
BIST tree (``mbist_clk``, behind ``u_mbist_gate``), but the kit's Liberty has
B_DOUT arcs from B_CLK alone, so sign-off times the read as launched on the
beam tree. The new checks ``check-bist-clock-1.0`` and
``check-bist-clock-1.1`` take each read's setup slack to its register
(``b_dout[i]``) from a sign-off run of the parasitics and slack checks on the
release's final DEF, and the clock arrivals from a timing session
(``flow/bist_clock.tcl``) on that DEF with sign-off's own SPEF, the bist
mode's constraints and the corner's libraries with the constraints' derates.
The net slack is the slack less the late arrival at B_BIST_CLK over that at
B_CLK. The check also takes off the common path credit that the launch on
the BIST tree gives up, because a launch on B_CLK shares the beam's clock
gate and most of its tree with the read register's clock, while the BIST
tree parts from it near the core clock's root. It judges that stricter
figure.

The session's clock arrivals equal sign-off's to 1 ps at all 512 read
registers and at the 102 registers behind the BIST clock gate, in every
corner, and its common path credit equals the timer's own on every read
path. Its own read slack sits up to 19 ps below sign-off's at the slow
corner (10 ps typical, 6 ps fast), because the layout tool gives the SRAM's
output a slower slew on the longer read nets, so the check takes the slack
from sign-off and only requires the session's to lie within 30 ps of it.

Release 1.0 and release 1.1 give the same table to the ps, since the ECO
touches neither tree nor any read path. Worst per corner:

.. list-table::
   :header-rows: 1

   * - corner
     - B_BIST_CLK less B_CLK (ns)
     - worst read slack (ns)
     - worst net slack (ns)
     - credit lost (ns)
     - worst net slack with the credit lost (ns)
   * - slow
     - -0.086 to +0.183
     - 0.745
     - 0.610
     - 0.127 to 0.172
     - 0.489 (gen_beam[5].u_strip_odd)
   * - typ
     - -0.055 to +0.131
     - 3.588
     - 3.471
     - 0.082 to 0.111
     - 3.395 (gen_beam[5].u_strip_odd)
   * - fast
     - -0.067 to +0.100
     - 4.998
     - 4.957
     - 0.056 to 0.075
     - 4.905 (gen_beam[5].u_strip_odd)

The slow corner's rows of ``build/checks/bist_clock/1.1/bist_clock.txt``
follow, in ns. The last column is the largest gap of the session's read slack
to sign-off's.

.. code-block:: text

   corner SRAM                                  B_CLK B_BIST_CLK difference    slack net slack credit lost net with credit  session
   slow   gen_beam[0].u_strip_even.u_macro      2.525      2.610     +0.085    1.278     1.194       0.159           1.035   -0.013
   slow   gen_beam[0].u_strip_odd.u_macro       2.614      2.641     +0.028    1.007     0.980       0.163           0.839   -0.014
   slow   gen_beam[1].u_strip_even.u_macro      2.599      2.578     -0.022    0.854     0.876       0.160           0.716   -0.015
   slow   gen_beam[1].u_strip_odd.u_macro       2.542      2.705     +0.163    1.031     0.869       0.157           0.711   -0.014
   slow   gen_beam[2].u_strip_even.u_macro      2.654      2.569     -0.086    1.283     1.369       0.172           1.197   -0.013
   slow   gen_beam[2].u_strip_odd.u_macro       2.634      2.663     +0.029    1.065     1.036       0.171           0.888   -0.008
   slow   gen_beam[3].u_strip_even.u_macro      2.561      2.623     +0.062    0.802     0.741       0.163           0.599   -0.018
   slow   gen_beam[3].u_strip_odd.u_macro       2.578      2.677     +0.099    0.954     0.855       0.163           0.714   -0.014
   slow   gen_beam[4].u_strip_even.u_macro      2.734      2.703     -0.031    0.879     0.911       0.128           0.821   -0.018
   slow   gen_beam[4].u_strip_odd.u_macro       2.688      2.727     +0.039    1.018     0.979       0.127           0.870   -0.015
   slow   gen_beam[5].u_strip_even.u_macro      2.622      2.650     +0.028    0.830     0.802       0.159           0.643   -0.015
   slow   gen_beam[5].u_strip_odd.u_macro       2.593      2.729     +0.136    0.745     0.610       0.159           0.489   -0.019
   slow   gen_beam[6].u_strip_even.u_macro      2.590      2.772     +0.182    1.002     0.819       0.162           0.657   -0.014
   slow   gen_beam[6].u_strip_odd.u_macro       2.611      2.723     +0.112    0.876     0.764       0.163           0.601   -0.019
   slow   gen_beam[7].u_strip_even.u_macro      2.608      2.761     +0.153    1.009     0.856       0.166           0.716   -0.014
   slow   gen_beam[7].u_strip_odd.u_macro       2.511      2.694     +0.183    1.341     1.158       0.158           1.000   -0.014

Both checks pass. With ``BIST_CLOCK_GATE_NS=1.0``, a 1 ns wire delay behind
the BIST clock gate (about five stages of the tree, as if the BIST tree were
taken from a later tap), release 1.0's check fails on 15 of the 16 SRAMs at
the slow corner, worst -0.438 ns net and -0.558 ns with the credit lost,
while the typical and fast corners still pass at 2.347 and 3.858 ns. It also
fails with one corner's SPEF missing, and it failed once on a line of the
session's table that it could not read (a field count that was wrong in its
first version). Each check takes about 10 s on an existing sign-off run, and
the sign-off run of the parasitics and slack checks that it makes first took
96 to 104 s.

Mutants of release 1.1 with a longer time-out
----------------------------------------------

``signoff/spot_engine_eco.toml`` sets no ``patience``. The run used a
variant written into the build folder, ``build/eco/patience/spot_engine_eco.toml``,
which includes ``signoff/spot_engine_eco.toml`` and adds only
``patience = 4``, with the same name so that the same pending rows apply.
The release's configuration, the locked files and the seed stayed as they
were: ``signoff lock`` passed before and after, and ``signoff run
build/eco/patience/spot_engine_eco.toml --only lock,mutants --out
build/eco/signoff_mutants_patience`` took 34 s.

The result is release 1.1's to the mutant. The draw is the same 50 mutants
with the same verdicts: 22 of 30 caught (8 survivors), 17 of 20 in control
(3 survivors), 0 proved equivalent.

The longer time-out could not change this. ``patience`` multiplies the
wall-clock time-out of each tool run, while each equivalence proof runs under
a fixed CPU limit of 20 s, the same in both runs. No proof reached either
limit. Every survivor's proof ended within 5 s with a counterexample from the
all-zero start, and each "set aside" analysis found that the change may show:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - proof
   * - 3
     - ``core_rst_n`` stuck at 1 at beam 1's residue link
     - differs (combinational)
   * - 5
     - ``test_mode`` stuck at 0 at beam 0's clock gate
     - differs (combinational)
   * - 10
     - SWEEP_COUNT case label, constant bit 1 inverted
     - differs in frame 4,097
   * - 11
     - ``bist_b_wen`` inverted at beam 2's even strip SRAM
     - differs (combinational)
   * - 13
     - ``bist_busy`` stuck at 1 in the mesh clock enable
     - differs (combinational)
   * - 16
     - BIST_FAIL bit 15 held at its capture
     - differs in frame 2
   * - 27
     - ``bist_busy`` stuck at 1 where ``bist_start`` clears
     - differs in frame 2
   * - 29
     - ``mesh_ack`` stuck at 0 in ``execute_write``
     - differs in frame 0
   * - 96, 108, 109 (control)
     - ``bist_start`` in BIST_BUSY, ``mesh_ack`` in ``core_quiet``, the BIST
       result capture condition
     - differ in frame 1

The proofs cut the other modules out and leave their outputs free, so a
counterexample may need a behaviour that those modules never show (an ack
that stays high after its request has fallen, a BIST engine that does not
answer). No better test can be added: the bench is locked, and a second
bench through ``[[extra_bench]]`` would not count at a release. The
survivors stay listed under ``spot_engine_eco:mutants:all`` with their
reasons, and the row's figures are unchanged.

The 6 ps of slow-corner hold
----------------------------

The worst slow-corner hold in func and BIST runs from
``u_mesh_store.port_rdata[0]`` (mesh clock) to
``u_reg_file.u_axi_lite_slave.s_axi_rdata[0]`` (register clock, leaf
``clknet_leaf_26_net303``). Sign-off's slack checks of this run on both
builds give 0.331396 ns for release 1.0 and 0.325035 ns for release 1.1, as
runs r06 and r08 did. The data path is 0.1 ps later and the common path
credit is 0.1403 ns in both. The loss is in the capture clock, whose late
arrival at the flop is 6.2 ps later, stage by stage:

.. list-table::
   :header-rows: 1

   * - capture clock stage (output net)
     - load 1.0 / 1.1 (fF)
     - delay 1.0 / 1.1 (ns)
     - change (ps)
     - what changed on the net
   * - ``clkbuf_11_2_0_core_clk``
     - 44.208 / 44.340
     - 0.2441 / 0.2444
     - +0.3
     - ground capacitance +0.13 fF, no coupling change
   * - ``clkbuf_12_3__f_core_clk``
     - 15.347 / 15.347
     - 0.2005 / 0.2007
     - +0.2
     - input slew only
   * - ``clkbuf_leaf_16_core_clk`` (the divider's leaf)
     - 20.645 / 21.892
     - 0.1728 / 0.1745
     - +1.7
     - coupling +1.70 fF to ``_01510_``, a read-address decode that the ECO taps and routes again, and 0.45 fF less to ground
   * - ``u_reg_clock_div.div_clk`` Q
     - 133.994 / 134.066
     - 0.6838 / 0.6849
     - +1.1
     - mostly the slower clock slew at its CLK (0.0581 to 0.0597 ns)
   * - ``u_reg_clock_mux``
     - 17.517 / 17.517
     - 0.3745 / 0.3746
     - +0.1
     - input slew only
   * - ``clkbuf_0_net303``
     - 84.539 / 84.687
     - 0.1557 / 0.1557
     - 0.0
     - ground capacitance +0.15 fF
   * - ``clkbuf_3_6__f_net303``
     - 42.738 / 43.096
     - 0.2213 / 0.2222
     - +0.9
     - coupling +0.39 fF to ``clknet_leaf_29_net303``, the flag flop's leaf, routed again to reach it
   * - ``clkbuf_leaf_26_net303``
     - 27.506 / 28.208
     - 0.2274 / 0.2293
     - +1.9
     - coupling +0.34 fF to ``u_reg_file.sweep_count[15]`` and +0.44 fF to ``net8287`` (scan enable leaf), both routed again by the ECO

The arrival at the flop's clock pin goes from 4.2876 to 4.2938 ns. The
slower clock slew there (0.0702 to 0.0712 ns) makes the library hold time
0.3 ps less negative, so the required time rises by 6.5 ps and the slack falls
by 6.4 ps. None of these clock nets changed in the DEF, whose entries for
them are byte for byte equal in both releases. What changed is the extraction around
them. Three of the ECO's 41 rerouted nets (``_01510_``,
``u_reg_file.sweep_count[15]`` and ``net8287``), and the flag's own leaf,
now run beside the register clock's path, and the extraction adds their
coupling to the clock nets' load. The small ground capacitance rises on two
nets with no new neighbour are likely from Metal1 to Metal3 fill, which the
ECO drew again. The hold margin at the slow corner stays 0.227 ns above the
fast corner's 0.098 ns.

What was not done
-----------------

* No whole sign-off run was made. Each figure here comes from the partial
  runs named above, on this run's rebuilds.
* The BIST read check covers setup only. Sign-off's hold slack on those
  reads is at least 1.706 ns (fast corner), many times the spread of
  -0.086 to +0.183 ns between the two clock pins.
* The layout tool's read slack differs from sign-off's by up to 19 ps. The
  check therefore uses sign-off's slack and prints the gap for each SRAM.
* ``check-release-1.1`` and the two BIST read checks are not yet in the own
  checks of ``make signoff-1.1`` or in CI.
