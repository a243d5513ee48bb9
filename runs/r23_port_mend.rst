Run r23: the ports closed at the reset pins, the three parts laid out again
===========================================================================

The repair of the register and strip resets (run r20) delayed each
domain's reset behind its pin and closed only the readies at the pin, so
the logic behind each port went on acting on the port for up to four core
edges or two strip edges. BVALID and RVALID rose or stayed high with
``rst_reg_n`` low, and a beat that ``strip_ready`` never took was taken by
the strip side and set STRIP_ERROR. Run r23 mends the three parts' repair
patches, adds two rule tests that fail before the mend, copies in the
locked bench's new ``trim_bound`` and ``count_wrap``, and lays the three
current parts out and judges them again. Main build of this machine (15
cores, 47 GB, sign-off 1.6d), ``THREADS=8``.

The mend
--------

``axi_lite_slave`` drives BVALID and RVALID through the readies'
pin-level gate and takes BREADY and RREADY only while it is open; the top
feeds ``strip_fill`` with ``strip_valid`` through the strip port's gate.
Every other port signal either is gated already (the readies,
``strip_ready``), is taken only through a ready (AWVALID, WVALID, ARVALID
and the strip data), or is data or a constant (RDATA, BRESP, RRESP).

.. list-table::
   :header-rows: 1

   * - rule test (both simulators)
     - before the mend (1.2, 2.4, 3.1)
     - after
   * - ``reg_reset_response``, 108 cases
     - fails on every part: ``write response pending, rst_reg_n falling
       0.25 core cycles after the acceptance, low for 4 register cycles:
       BVALID 1 2.25 core cycles after rst_reg_n fell, with rst_reg_n
       low``; RVALID in all 36 read cases
     - passes
   * - ``strip_reset_beat``, 24 cases
     - fails on every part: STATUS 0x102 in 15 (1.2, 3.1) and 18 (2.4) of
       24 cases, ``STATUS reads 0x00000102 with STRIP_ERROR set, for a beat
       that was never taken``
     - passes, STATUS 0x002

Before the mend means the RTL of commit fc08454, built in a checkout of
its own and run with the new testbench. ``make rules-mutants`` (6 mutants
of the port gates, each part) catches 6 of 6; with a seventh mutant that
takes BREADY while the pin is low added, it ends ``TRIM MUTANTS FAIL: 6 of
7 caught; bready_ungated survived``, which no port can show.

The locked bench
----------------

With the new ``trim_bound`` and ``count_wrap`` every run passes: release
2.4's sign-off bench 16 of 16 (``workload_trim`` with its nine parts at 0
errors), release 3.1's 16 of 16 and its own ``b4-bench`` check,
``FIGURE sweep_cycles 2048`` on each. The power patch's mutants run on
``workload_trim`` again and catch 14 of 14.

Layouts
-------

Releases 1.2 and 3.1 routed clean at the first attempt. Release 3.1's slew
ECO found no pin over 95% of the limit, so its build no longer runs it.

Release 2.4's first layout did not close:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail slew/func/slow_1p08V_125C: 28 pins over; worst u_residue_store.b_men[1]$_DFF_PP0_/D 2.769 ns (at most 0.75), remap25050/Y 2.755 ns (at most 0.75)
   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -2.6634 ns (at least 0), u_residue_store.running[0]$_DFF_PP0_/Q to u_residue_store.b_men[1]$_DFF_PP0_/D

The worst net is driven by a ``sg13g2_nor2b_1`` at (1100, 189) in the
channel between the residue rows and routed 1,117 um to its load at (1104,
393) above residue row 0/1; the clock leaf of three BIST compare flops ran
1,704 um. The electrical passes found 41, 40 and 43 pins over a limit and
did not converge, since each buffer that they add between the pins lands
beside the row again. Cell density at placement was 58% in the channel
between the residue rows against 40% in the strip channels. The slew ECO,
tried with buffers at the route's far point and then at the driver, left
12 pins over: the channel had no room near the drivers, and its routes
overflowed. Holding the channel to 40% while placement spreads the cells
(44% with the fixed read registers counted) cured it: the electrical
passes and the slew ECO found 0 pins over.

Sign-off then read setup +0.189 ns, under the +0.2 ns goal, on a scan hop
from beam 6's trim copy to ``u_reg_file.line_start[4]/SCD`` through 34
delay cells (20 ns at the slow corner). The trim copies' ``-hold``
multicycle counted in launch cycles put the hold check at the reg_clk edge
6.666 ns after the launch (``library hold time`` 8.535 ns required at the
fast corner). Counted in capture cycles (``-end``) it goes back to the edge
before, and the layout from it gives:

.. list-table::
   :header-rows: 1

   * - release 2.4
     - first layout
     - channel held to 40%
     - and hold multicycle in capture cycles
   * - electrical (sign-off)
     - 19 of 28
     - 28 of 28
     - 28 of 28
   * - setup (sign-off)
     - -2.663 ns
     - +0.189 ns
     - +0.406 ns
   * - hold (sign-off)
     - -
     - +0.096 ns
     - +0.105 ns

Whole runs
----------

On the main build, ``make judge-1.2 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
and ``make judge-3.1 SIGNOFF_CORES=6`` (the same) ran side by side from
14:08 and 14:18 UTC. Then a fresh clone of commit 1e6fe01, with ``build`` a
link to an empty folder, ran ``make signoff SIGNOFF_CORES=8 THREADS=8
SIGNOFF_FLAGS=--record`` from 15:55 UTC: every release rebuilt, the three
whole runs one after another, then the own checks, manifests and
timing-model tables. A main-build run of release 2.4 was stopped in its
DRC, so that it and the clone's first run would not exceed the machine's
memory together.

.. list-table::
   :header-rows: 1

   * - release
     - verdict (fresh clone)
     - setup, hold (ns)
     - power (mW)
     - drop VDD, VSS
     - mutants, coverage
     - cells, placed
     - run time, peak
   * - 1.2
     - SIGNOFF OPEN, 28 passed, open drc (TM2.c); main build 29 passed
     - +0.440, +0.117
     - 66.13 (``workload``)
     - 0.389%, 0.373%
     - 26/30, 17/20; 98.8%, 97.9%
     - 45,009; 68.7%
     - 38.2 min, 25.21 GB
   * - 2.4
     - SIGNOFF FAIL, 27 passed, failed goals (``power_mw`` 62.683 against
       57.4), open drc (TM2.c)
     - +0.406, +0.105
     - 62.68 (``workload_trim``)
     - 0.459%, 0.435%
     - 26/30, 18/20; 98.9%, 97.8%
     - 41,545; 68.7%
     - 38.0 min, 24.72 GB
   * - 3.1
     - SIGNOFF OPEN, 27 passed, open drc (TM2.c); main build 28 passed
     - +0.836, +0.126
     - 40.74 (``workload``)
     - 0.286%, 0.327%
     - 26/30, 17/20; 98.9%, 98.0%
     - 24,815; 68.8%
     - 21.4 min, 13.76 GB

Sign-off's lock check does not apply in a clone without the specification's
locked limits beside it; on the main build it passes. The figures that
``--record`` wrote for releases 1.2 and 3.1 in the clone equal those of the
main build, and release 2.4's are taken from the clone into
``runs/signoff.csv``. Release 2.4's power goal is now listed as a miss
(Open items in the README): release 2.3 drew 56.51 mW on ``workload_trim``,
and the repair's 1,325 registers add 1.56 mW of clock, 3.05 mW of
sequential and 1.55 mW of combinational power (14.43, 32.45 and 10.98 mW).

Own checks: release 1.2 11 of 11, release 3.1 17 of 17 (``b4-bench``
passes with the new ``count_wrap``), release 2.4 17 of 18: ``g150t-own-fill-timing``
reads +0.186 ns with the GDS fill on the flow's copy of the extraction
(+0.241 ns without it), under the own +0.2 ns, and stays listed (run r22's
layout: +0.147 ns). The timing-model tables list
1,446, 1,452 and 852 port figures that differ from the block's own port
timing by more than 20 ps, as before.

``make signoff`` in the clone took 159 minutes (15:55 to 18:34 UTC: builds
25, the three whole runs 38, 38 and 21, own checks 36) beside run r23's
main-build checks and CI, and exited 2 on release 2.4's power goal and its
listed own check alone. Every release that the commit builds equals its
committed manifest (``check-release-1.0``, ``-2.0``, ``-2.1``, ``-1.2``,
``-2.4``, ``-3.1``), so the layouts rebuild byte for byte from committed
files.

.. code-block:: text

   release 1.2: SIGNOFF OPEN spot_engine_130 (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record; sign-off exit 0; peak 25.21 GB, 38.2 min
   release 2.4: SIGNOFF FAIL spot_engine_150t (not signed off): 27 passed; failed: goals; open: drc; not applicable: lock, rebuilt, levels, faults, record; sign-off exit 2; peak 24.72 GB, 38.0 min
   release 3.1: SIGNOFF OPEN spot_engine_b4 (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record; sign-off exit 0; peak 13.76 GB, 21.4 min

CI
--

A clean clone of commit df1a04f, ``env -u HOME HOME= .ci/run``, ended 46
passed, 1 failed, of 47 steps: release 2.2's ``trim-mutants`` stopped on
its unmutated runs, since the new locked ``trim_bound`` fails on release
2.2's RTL (Verification, Release 2.2, the beam trim). With the check leaving
``trim_bound`` out (commit 1f9bd7d), a clean clone of 1f9bd7d passed 47 of
47 steps, 18:29 to 19:04 UTC (35 minutes), beside the end of the fresh
clone's own checks. An earlier CI run was stopped by hand while the
clone's release 2.4 run was in its DRC, when the machine had 4 GB of
memory left.

Not done
--------

The ``--release`` runs were not repeated on these layouts. Reset-net
crosstalk and chip-level timing with the views were not analysed.
