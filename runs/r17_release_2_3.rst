Run r17: release 2.3, the trimmed grade built from RTL
=====================================================

Run r17 measured release 2.2's power by register group on four workloads,
built release 2.3 from RTL with a power patch in five trials, and judged
the last one with its whole sign-off run (``make judge-2.3
SIGNOFF_FLAGS=--record`` on the main build, commit 3f560eb for the
configuration and source, sign-off 1.6d, 15 cores, 47 GB). Its release run followed on the same database. CI ran on a clean clone
of commit 4fdab8f. No fresh-clone ``make signoff`` was run in this run
(Not run, below).

Release 2.2's power
-------------------

Sign-off's power on release 2.2's final database (``make measure-2.2``,
each workload in its own run with its static drop), grouped by
``scripts/group_activity.py``:

.. list-table::
   :header-rows: 1

   * - workload
     - power (mW)
     - drop
     - residue choices (mW)
     - residue choice bits changed a cycle, beams 0 to 7
   * - ``workload`` (trims 0)
     - 53.58
     - 0.360%
     - 5.27
     - 0.2 on every beam
   * - ``workload_trim``
     - 65.52
     - 0.440%
     - 11.36
     - 69, 71, 88, 60, 67, 58, 32, 0.3
   * - less steep mesh (``workload_trim``)
     - 70.59
     - 0.480%
     - 12.01
     - 66 to 69 on every beam
   * - active (``workload_active``)
     - 74.32
     - 0.558%
     - 11.43
     - 64 on every beam

The cause is in the model's numbers (``scripts/residue_trace.py``), whose
rates equal the gate-level ones to two decimals::

    trims 0, second sweep: beam 2 pixels 4096 to 4103
      fraction      255  255  255  255  255  255  255  255
      residue up     +7   +7   +7   +7   +7   +7   +7   +7
      residue        +7   +7   +7   +7   +7   +7   +7   +7
    peak_trim, second sweep (residue bits changed a cycle: 7.94 7.95 7.03 8.95 6.07 7.01 6.05 0.05)
      fraction      239  239  239  239  239  239  239  239
      residue up     -7   +7   +6   +3   +0   -2   -4   -6
      residue        -8   -1   +1   +1   -1   -3   -5   -7

At trims 0 the steepest mesh puts every pixel at fraction 255, the code
clamps at 15 and every residue stays at +7. A trim moves the fraction
(239 at t = -1), the value falls inside code 15, and the residue runs
through -8 to +7 along the line while the code stays 15. The residue
reaches the next pixel, the line below and beam 0 of the next sweep, so it
moves on beams 0 to 6, and each beam's 128 precomputed residue choices
follow their base. The bus barely shows it (0.08 of 20 bits a cycle on most
beams).

Trials
------

Each trial ran the whole flow (``make g150t-final``, about 10 to 14
minutes beside other jobs) and was judged by sign-off's power and slack.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - strip and residue store read captures held between reads, residue
       bit 0 formed after the selection
     - 58.80 mW; setup -10.11 ns, residue store to BIST compare, by a buffer
       chain led out of the channel between the residue store's SRAM rows
   * - 2 (``flow_a``)
     - as 1, residue store captures held by multiplexer without gates
     - the same paths miss (-10.30 ns)
   * - 3
     - residue store hold dropped, its half word decoded a cycle ahead
     - 58.13 mW (power table); setup +0.28 ns in the flow, sign-off slack
       63 of 63
   * - 4
     - as 3 with the residue store hold again, the mesh capture gate, one
       high term a pixel
     - residue store position to ``word_select`` -2.60 ns after the ECO
       stage; stopped
   * - 5
     - as 4 without the residue store hold
     - 56.51 mW, setup +0.319 ns, hold +0.094 ns: judged

Synthesis with the trim's two-cycle paths gated 320 fewer bits: an
exception on the window's enable (from the first word) stops synthesis from
gating the window and strip address flops, so synthesis keeps single-cycle
trim paths and only the layout and sign-off take the exception.

Whole run
---------

::

    SIGNOFF OPEN spot_engine_150t (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 1777 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 423 s
            note: survivor 13 (all): gen_beam[2].u_clock_gate.enable stuck at 1 at pin GATE of gen_beam[2].u_clock_gate.u_cell
            note: survivor 19 (all): sram_1p_512x32.sv:62: u_mesh_store.gen_sram[1].u_sram.dout is never reset
            note: survivor 102 (control): mbist.sv:130: u_mbist.element[1] inverted in 'MARCH: begin'
    PASS  power        4 of 4 items passed, 457 s
    PASS  frozen       4 of 4 items passed, 237 s
    figures: power_mw=56.51, setup_slack_ns=0.319, hold_slack_ns=0.0944, ir_drop_pct=0.387
    peak_memory: 23.84 GB at 524 s, 29.7 min, exit 0

Survivor 19 is the power patch's: the mesh capture is written before any
read of it, so its reset value never reaches a port, and no test can show
it. The row of ``runs/signoff.csv`` was written by this run.

Release 2.3 against release 2.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r16)
     - release 2.3 (r17)
   * - power, ``workload_trim`` (goal 57.4 mW)
     - 65.52 mW
     - 56.51 mW
   * - power, ``workload`` / less steep / active
     - 53.58 / 70.59 / 74.32 mW
     - 46.47 / 61.87 / 65.75 mW
   * - static drop on the four workloads
     - 0.360 / 0.440 / 0.480 / 0.558%
     - 0.342 / 0.387 / 0.438 / 0.466%
   * - clock / sequential / combinational (``workload_trim``)
     - 15.17 / 35.63 / 9.91 mW
     - 12.87 / 29.40 / 9.43 mW
   * - setup, func and bist, slow / typical / fast
     - +0.293 ns at slow
     - +0.319 / +1.485 / +2.019 ns
   * - hold, fast (func, shift)
     - +0.100 ns
     - +0.105, +0.094 ns
   * - recovery, removal
     - +1.518, +0.222 ns
     - +1.960, +0.195 ns
   * - setup with the GDS fill (flow's copy of the extraction)
     - +0.173 ns
     - +0.136 ns (own target +0.2 ns, missed)
   * - core clock insertion, slow (typical)
     - 2.73 to 3.35 ns (1.78 to 2.15)
     - 2.55 to 2.92 ns (1.62 to 1.86)
   * - register clock skew (own limit 0.5 ns); sign-off clock skew
     - 0.526 ns; 0.572 ns
     - 0.090 ns; 0.355 ns
   * - idle standard-cell power
     - 5.5% (2.27 of 41.03 mW)
     - 6.2% (2.22 of 35.81 mW)
   * - cells, flops, clock gates
     - 37,950, 7,539, 94
     - 36,669, 7,243, 114 (20 of the RTL)
   * - chains
     - 16, longest 532
     - 16, longest 468
   * - DRC, LVS, antennas
     - clean but TM2.c, clean, 0
     - clean but TM2.c, clean, 0
   * - mutants, coverage
     - 27 of 30 and 19 of 20; 98.7%, 97.7%
     - 28 of 30 and 19 of 20; 98.7%, 97.5%

Release run
-----------

``signoff run signoff/spot_engine_150t.toml --release -j 12`` on the same
database, with nothing else running, after the whole run had written its
row::

    SIGNOFF FAIL spot_engine_150t (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
    PASS  record       26 of 26 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 435 s
            note: survivor 5 (all): residue_store.sv:84: u_residue_store.next_position[6] inverted in 'next_position < 13'sd2048'
    peak_memory: 18.25 GB at 804 s, 23.4 min, exit 1

It fails on TM2.c alone. Its draw caught 27 of 30 (19 of 20): survivor 5
is the residue store's read bound that the whole run's draw caught, the
same mutant that release 2.2's review saw go unproved; its RTL is release
2.2's.

Own checks
----------

``make g150t-own-checks`` on the judged database (beside CI): 20 of 21
passed. ``g150t-own-fill-timing`` failed (setup +0.136 ns with the fill,
+0.2325 ns without, hold +0.092 ns; the fill adds 2.21% wire
capacitance). Releases 1.0 to 3.0 rebuilt equal to their manifests, the
bench passed every run of both simulators on the new RTL, the power
patch's mutants were caught 14 of 14, BIST found all 24 injected faults,
and the equivalence checker proved the final netlist equal to release
2.3's RTL. The path classes on the final layout::

    strip_capture_gates   11   +4.765 ns
    mesh_capture_gates     4   +2.906 ns
    dither_codes         128   +0.266 ns
    dither_residues      896   +0.569 ns
    residue_words         24   +0.636 ns

``g150t-power-recovery`` (``scripts/measure_table.py``) passed 36 of 36
checks: every changed group draws less on every beam on ``workload_trim``
and the active workload (dither precompute 1.00 to 2.22 mW a beam down to
0.80 to 1.72 mW on ``workload_trim``), and release 2.3 draws less than
release 2.2 on the less steep mesh and the active workload.

CI (``.ci/run``, empty HOME) on a clean clone of commit 4fdab8f passed 52
of 52 steps in 37 minutes, beside release 2.3's own checks.

Not run
-------

* ``make signoff`` from a fresh clone, and a release run from such a
  clone; the session's time did not allow the three hours they take, so
  the release run above read the main build.
* Chip-level timing with the views.
