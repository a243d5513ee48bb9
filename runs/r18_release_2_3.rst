Run r18: release 2.3 from a fresh clone, and the fill ECO
=========================================================

Run r18 is release 2.3's release record. A fresh clone of commit a412065
(release 2.3's source and configuration of run r17, with ``make ci``
printing the free disk first) was made into an empty folder on this machine
(15 cores, 47 GB, sign-off 1.6d) and did not move during the run. In it,
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran to its end with an
empty HOME, and ``signoff run signoff/spot_engine_150t.toml --release -j 12``
followed alone on the clone's database. The run also made and measured
release 2.3's fill ECO (``make g150t-fill-eco``) on the main build, which is
not part of the released views.

make signoff
------------

Started 12:09:21 UTC, ended 15:17:39 UTC: 188.3 minutes. Builds of every
release 21.7 minutes, the three whole runs 78.4 minutes, own checks,
manifests and timing-model tables 88.3 minutes (release 2.3's own checks
with their seven power runs of the before-and-after table took 62). Its
build folder took 31 GB of disk. It ended with make's exit 2, from its own
status 1, whose one cause is release 2.3's listed own check
``g150t-own-fill-timing``. The summary (``build/logs/signoff_summary.txt``),
shortened::

    pass  release 1.1: own checks, manifest and timing-model table   (19 of 19 own checks)
    fail  release 2.3: own checks, manifest or timing-model table    (20 of 21 own checks)
          own check g150t-own-fill-timing failed
    pass  release 3.0: own checks, manifest and timing-model table   (17 of 17 own checks)
    pass  check-release-1.0
    pass  check-release-1.1
    pass  check-release-2.0
    pass  check-release-2.1
    pass  check-release-2.2
    pass  check-release-2.3
    pass  check-release-3.0
          release 1.1: SIGNOFF OPEN spot_engine_eco (not signed off): 26 passed; open: mutants, drc, goals; not applicable: lock, rebuilt, levels, faults, record; sign-off exit 0; peak 23.34 GB, 32.8 min
          release 2.3: SIGNOFF OPEN spot_engine_150t (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record; sign-off exit 0; peak 23.89 GB, 29.5 min
          release 3.0: SIGNOFF OPEN spot_engine_b4 (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record; sign-off exit 0; peak 13.26 GB, 16.1 min
    make signoff: exit 1

The lock check is not applicable in a clone outside the project's working
folder, since the locked limits' reference copy is not beside it; the
locked files themselves are in the commit, and run r17's whole run passed
the lock check on the same files. Every release rebuilt equal to the
manifest of the run that released it (r06, r08, r11, r15, r16, r17, r13).
``--record`` wrote release 2.3's 24 figures into the clone's
``runs/signoff.csv`` equal to run r17's row, so the file did not change.

Release 2.3's whole run, from its log::

    PASS  mutants      2 of 2 items passed, 435 s
            note: survivor 5 (all): residue_store.sv:84: u_residue_store.next_position[6] inverted in 'next_position < 13'sd2048'
            note: survivor 13 (all): gen_beam[2].u_clock_gate.enable stuck at 1 at pin GATE of gen_beam[2].u_clock_gate.u_cell
            note: survivor 19 (all): sram_1p_512x32.sv:62: u_mesh_store.gen_sram[1].u_sram.dout is never reset
            note: survivor 102 (control): mbist.sv:130: u_mbist.element[1] inverted in 'MARCH: begin'
    OPEN  drc          3 of 4 items passed, 1762 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
    figures: ... power_mw=56.51 period_ns=6.666 setup_slack_ns=0.31897 hold_slack_ns=0.094409 ...
    SIGNOFF OPEN spot_engine_150t (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record

Mutants 27 of 30 (19 of 20), at the bar of 26 with one to spare: survivor 5
(the residue store's read bound, release 2.2's RTL) survived here as in run
r17's release run and release 2.2's review, while run r17's whole run caught
it. Power, setup and hold equal run r17's to the last digit; TM2.c is the
listed ``tool:`` item, tried again here with the same result.

Release 1.1's figures repeat run r08's (58.505 mW, +0.449 ns, +0.098 ns,
mutants 22 of 30 open, nets rerouted 42 open), and release 3.0's repeat run
r13's (35.697 mW, +0.731 ns).

Load beside the run, written down: the trial runs of the fill ECO (below)
ran on the main build during the builds and release 1.1's whole run (12:20
to 12:41 UTC: a timing session, an ECO trial of four threads, a stage
rebuild of about two minutes at eight threads started by mistake in a trial
folder, and six fill-timing sessions of two threads), and its scripted
stage with two threads during release 2.3's own checks (14:03 to 14:44).
Release 2.3's and 3.0's whole runs had the machine to themselves. Release
1.1's mutant count (22 of 30) is the one that it has had in every run.

Release run
-----------

``signoff run signoff/spot_engine_150t.toml --release -j 12 --out
build/g150t/signoff_release`` in the clone, alone on the machine, from
15:18:06 to 15:42:18 UTC, under ``scripts/peak_memory.py``::

    PASS  mutants      2 of 2 items passed, 535 s
            note: survivor 5 (all): residue_store.sv:84: u_residue_store.next_position[6] inverted in 'next_position < 13'sd2048'
            note: survivor 13 (all): gen_beam[2].u_clock_gate.enable stuck at 1 at pin GATE of gen_beam[2].u_clock_gate.u_cell
            note: survivor 19 (all): sram_1p_512x32.sv:62: u_mesh_store.gen_sram[1].u_sram.dout is never reset
            note: survivor 102 (control): mbist.sv:130: u_mbist.element[1] inverted in 'MARCH: begin'
    FAIL  drc          3 of 4 items passed, 1443 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL spot_engine_150t (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults
    peak_memory: 19.54 GB at 657 s, 24.2 min, exit 1

It fails on TM2.c alone, the listed ``tool:`` item, which a release run
does not accept as open. The record check found the 26 recorded figures
equal to run r17's row. Mutants 27 of 30 (19 of 20), the same survivors as
the whole run.

Release 2.3 against release 2.2
-------------------------------

Release 2.3's figures of this run (setup, hold, recovery and removal from
the whole run's report) against release 2.2's of run r16. Power
on the four workloads comes from run r17's measurement
(``make measure-2.2`` and ``make measure-2.3``), which this run's own
check ``g150t-power-recovery`` ran again from the clone (36 of 36 checks).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r16)
     - release 2.3 (r18)
   * - power, ``workload_trim`` (goal 57.4 mW)
     - 65.52 mW
     - 56.51 mW
   * - power, ``workload`` / less steep / active
     - 53.58 / 70.59 / 74.32 mW
     - 46.47 / 61.87 / 65.75 mW
   * - static drop on ``workload_trim``
     - 0.440%
     - 0.387%
   * - setup, func and bist, slow / typical / fast
     - +0.293 ns at slow
     - +0.319 / +1.485 / +2.019 ns
   * - hold, fast (func, shift)
     - +0.100 ns
     - +0.105, +0.094 ns
   * - recovery, removal (worst mode and corner)
     - +1.518, +0.222 ns
     - +1.960 ns (func, slow), +0.171 ns (shift, fast)
   * - setup with the GDS fill (flow's copy of the extraction), own target +0.2 ns
     - +0.173 ns
     - +0.136 ns (missed, listed); +0.2475 ns after the fill ECO, not released
   * - core clock insertion, slow; register clock skew (own limit 0.5 ns)
     - 2.73 to 3.35 ns; 0.526 ns
     - 2.55 to 2.92 ns; 0.090 ns
   * - idle standard-cell power (own limit 15%)
     - 5.5% (2.27 of 41.03 mW)
     - 6.2% (2.22 of 35.81 mW)
   * - cells at synthesis, flops, clock gates
     - 37,950 at sign-off, 7,539, 94
     - 36,669, 7,243, 114
   * - chains
     - 16, longest 532
     - 16, longest 468
   * - DRC, LVS, antennas
     - clean but TM2.c, clean, 0
     - clean but TM2.c, clean, 0
   * - mutants, coverage
     - 27 of 30 and 19 of 20; 98.7%, 97.7%
     - 27 of 30 and 19 of 20; 98.7%, 97.5%

The layout picture is ``doc/layout_150t.png``; the clone made the same
database, and its picture was not drawn again.

The fill ECO
------------

The fill-timing report of release 2.3's final database
(``flow/fill_timing.tcl`` with the end-point list) shows a single end under
+0.2 ns with the GDS fill::

    scan_out[6] (output)                    5.626    5.491    0.136 (MET)
    gen_beam[2].u_beam.u_bit_window.bits[1]$_DFF_PP0_/D   8.974    8.763    0.211 (MET)
    gen_beam[6].u_strip_even.b_dout[1]$_DFFE_PP0P_/SCD    8.631    8.405    0.226 (MET)

Its path runs from the last register of chain 6 through four inverters of
drive 1 and an output buffer of drive 1 on a long route to the port (slews
0.23 to 0.49 ns, loads 0.027 to 0.074 pF), against the output budget of
half the period. Sign-off's own extraction gives the same path +0.663 ns
(``output_setup`` in the whole run's report), so the miss is the flow's
copy of the extraction with the fill, which the own check reads. ``grade150t/fill_eco/fill_eco.tcl`` reads the filled GDS's
fill boxes into a copy of the final database, extracts, repairs setup to a
margin of 0.25 ns (the target and 0.05 ns for the new routes), takes all
fill out (decap cells stay), routes the changed nets again and fills again.
On the main build (``make g150t-fill-eco``, two threads): 18 cells upsized,
2 moved, no cell added, router violations 0 after two passes, antennas 0,
1,038 nets whose wiring differs (the incremental route's neighbours),
decap cells unchanged. Fill timing on its own streamed and filled GDS::

    mode   corner          setup ns           hold ns         wire cap pF  change
                   without     with  without     with   without      with
    func   slow     0.2730   0.2475   0.3395   0.3447   856.320   875.239   2.21%
    func   fast     1.9977   1.9607   0.1037   0.1039   672.823   687.688   2.21%
    bist   slow     0.2730   0.2475   0.3395   0.3447   856.320   875.239   2.21%
    bist   fast     1.9977   1.9607   0.1037   0.1039   672.823   687.688   2.21%
    shift  slow    10.4268  10.3109   0.3395   0.3447   856.320   875.239   2.21%
    shift  fast    15.6119  15.5728   0.0926   0.0921   672.823   687.688   2.21%
    fill timing passed: 6 reports

``make g150t-fill-eco-signoff SIGNOFF_CORES=5`` ran sign-off's layout,
timing, DRC and LVS checks on the ECO's database with release 2.3's
configuration and its own ``--out`` (beside CI, 43 minutes, peak 17.23
GB)::

    PASS  slack        63 of 63 items passed, 207 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  lvs          11 of 11 items passed, 763 s
    OPEN  drc          3 of 4 items passed, 2526 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    SIGNOFF PARTIAL spot_engine_150t (not signed off): 16 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, frozen, power, ir, rebuilt, levels, goals, faults, record

Sign-off's setup slack rose from +0.319 to +0.388 ns (func and bist, slow;
the repair also took the scan data path into ``b_dout[1]`` that sign-off
had as its worst), hold stayed +0.094 ns (shift, fast), recovery +1.962
and removal +0.170 ns. Function, power, equivalence and frozen checks were
not run on it.

The ECO is not in release 2.3: its views, manifest and record stay those of
runs r17 and r18. Folding it in needs the stage in release 2.3's own flow,
a whole run, a new manifest and a fresh-clone record.

Found by reading the flow's logs
--------------------------------

The router's repair warns in every release built from RTL that switching
neighbours could flip reset nets: on release 2.3, 21 nets ahead of set or
reset pins, the worst ``reset_tree_2_2_net`` by 0.71 of the supply
(RSZ-9971 in the stage logs from placement to the electrical stage;
releases 2.0, 2.1 and 3.0 show 5, 23 and 7 nets). Sign-off judges no
crosstalk noise, and no own check measures it. It is listed as a weakness;
stronger drivers on the reset tree or spacing of its wires would answer it.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 53107c7 (the fill
ECO's stage and this record's earlier sections in), on this machine beside
the fill ECO's sign-off checks: 52 passed, 0 failed, of 52 steps, in 35.4
minutes. It printed 37 GB of free disk at its start.

A first attempt of this run's CI check was started with the whole
environment cleared, so the flow's platform folder was unset and every step
after the sources failed in 5 minutes; it is not counted, and the check was
run again with only HOME emptied, as CI runs it.
