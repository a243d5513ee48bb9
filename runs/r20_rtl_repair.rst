Run r20: the RTL repair, laid out once on every current part
============================================================

Run r20 mends six faults of the RTL that releases 1.1, 2.3 and 3.0 share,
lays out each part once from the repaired RTL and judges it, on the main
build of this machine (15 cores, 47 GB, sign-off 1.6d). The parts become
releases 1.2, 2.4 and 3.1. Figures are from commit 93eb0a5's views.

Tests first
-----------

``tb/rules_tb.sv`` holds one test per fault and the core reset entry test
(Verification, Rule tests and the RTL repair). On the unrepaired sources of
releases 1.1, 2.3 and 3.0 each fault test failed in both simulators, 36
runs, with the failures of the findings::

    sweep_period   sweep 1 starts 2125 core cycles after sweep 0        (2.3; 1.1 2122, 3.0 2095)
    strip_reset    sweep 2 started 26 core cycles after the strip reset, before beam 0's line for it was sent again
    strip_reset_edge  port A inputs of beam 0's strip SRAMs changed 0.300 ns before a strip clock edge that reaches them
    reg_reset_edge the mesh port request changed 0.300 ns before a mesh clock edge
    line_start     after the rise of RUN, 30702 groups differ from lines 100 + 8 n + b
    bist_status    STATUS reads 0x00000000 7710 register cycles after BIST_GO

On the repaired parts every run passes (42 of 42, ``make rules-tests-all``)
and ``make rules-tests-unrepaired`` sees the six fail on release 1.1's RTL
in both simulators. ``core_entry`` gives 55 cycles on releases 1.2 and 2.4
and 37 on release 3.1 (bound 64; with ``+entry_bound=54`` it fails).

Timing of the repair at 150 MHz
-------------------------------

The first layout of release 2.3's source with the repair missed setup by
0.136 ns at sign-off (36 endpoints): the strip input (4.5 ns budget) ran
through the new pending-slot choice into a 64-bit write-data mux, and the
bit window's read flag fanned out to all 128 window flops. The strip write
port was moved one strip cycle later onto registered beats, the window's
slot loads decoded a cycle ahead, and the residue store's end-of-line
compare registered. Before and after, sign-off slack at the slow corner:

.. list-table::
   :header-rows: 1

   * - path
     - first layout
     - release 2.4
   * - worst setup, func and bist
     - -0.136 ns
     - +0.254 ns
   * - ``strip_valid`` to the strip fill
     - -0.136 ns
     - +0.392 ns
   * - bit window read flag to ``window``
     - +0.099 ns
     - +1.105 ns
   * - residue store ``running`` to ``word_select``
     - +0.201 ns
     - +1.508 ns

Builds
------

``build-1.2`` and ``build-2.4`` side by side, then ``build-3.1`` beside
``build-2.1`` and ``build-1.0`` beside ``build-2.0``, each with
``THREADS=8``: 22 minutes. Releases 1.0, 2.0 and 2.1 equal the manifests of
runs r06, r11 and r15. A rebuild of release 3.1 equalled its manifest.

Release 1.2's first layout placed its own pins, and its whole run failed
the frozen check (348 pins moved). ``grade130/flow/floorplan_end.tcl`` now
places release 1.1's pins, and the frozen check passes 4 of 4.

Release 3.1's whole run found one pin over the slew limit
(``load_slew16233/A``, 0.7595 ns against 0.75 ns). A trial with the
derivative's electrical repairs aiming 35% below the limit left seven pins
up to 1.037 ns (the last pass repaired 11 pins and the loop ends without a
check after it), so it was dropped and the layout rebuilt as before; the pin
is listed.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - release
     - verdict
     - cores, peak, time
   * - 2.4
     - SIGNOFF FAIL, 22 passed; failed: bench, coverage, mutants, gatesim,
       power, ir, goals (all from ``workload_trim``, listed); open: drc
       (TM2.c)
     - 7 cores beside release 3.1's first run
   * - 3.1
     - SIGNOFF OPEN, 27 passed; open: drc (TM2.c), electrical (one pin)
     - 3 cores
   * - 1.2
     - no verdict: stopped with the session's shell after 23 checks, all
       passed; routing, rtl, lvs, ir, drc, mutants and goals not run
     - 8 cores beside CI

Release 2.4: setup +0.254 ns, hold +0.123 ns, DRC clean but TM2.c, LVS
clean, 41,585 cells, 68.5% placed. Its bench run ``workload_trim`` fails on
the locked ``trim_bound`` part ("sweep started that the run did not plan"),
whose plan needs more than about 2,101 cycles between sweeps, and coverage,
mutants and power stop on that run. Sign-off's power and drop on the
``workload`` run (trims 0, ``-D workload=test=workload``, its own
``--out``) measured 52.07 mW (release 2.3: 46.47 mW) and a drop of 0.391%
VDD and 0.325% VSS; that run's verdict is FAIL only because the pending rows
for ``workload_trim`` find nothing failing under them there.

Release 3.1: setup +0.978 ns, hold +0.105 ns, 40.66 mW (release 3.0: 35.70),
drop 0.316% and 0.304%, mutants 26 of 30 and 17 of 20, coverage 98.9% and
98.0%, 24,738 cells. The derivative's ``reset_strip`` first failed because
its reset at group 800 found sweep 2's stream complete; its bench patch now
resets at group 400 (Verification), and the run passes in the whole run.

Release 1.2: on the final layout (release 1.1's pins) the whole run passed
lock, design, size, placement, structure, bench, antenna, grid, crossings,
equiv, macros, coverage, electrical (28 of 28), parasitics, slack (63 of 63;
worst setup +0.379 ns and hold +0.099 ns in its reports), corners, frozen
(4 of 4), gatesim, exceptions, clocks, constrained, sdc and power before it
was stopped. The whole run of the first layout, with pins of its own, had
ended SIGNOFF FAIL on frozen alone (28 passed, DRC open on TM2.c, mutants
passed).

Own checks
----------

Release 2.4 (``checks-2.4``): 14 of 17 own checks pass; ``g150t-bench``
(``trim_bound``, ``workload_trim``) and ``g150t-own-fill-timing`` (+0.147
ns with the fill) fail and are listed, and ``g150t-power-mutants`` failed
on text anchors the repair had moved, was mended and then caught 14 of 14.
Release 3.1 (``checks-3.1``): 15 of 17 pass; ``b4-bench`` (``count_wrap``,
listed) and ``b4-check_floorplan`` (utilization at freeze 64.0% over the
plan's 62%, since reported) fail. Release 1.2's own checks ran on its first
layout only (10 of 11 reached; abstract and floorplan failed on the moved
pins) and were not run again on the final layout.

CI
--

A clean clone of commit 722c124 (the repair, the current parts and these
documents but this CI line), ``env -u HOME HOME= .ci/run``: 47 passed, 0
failed, of 47 steps, 04:32 to 05:29 UTC (57 minutes, beside release 1.2's
whole run on 6 cores), with 90 GB of disk free at its start.

Not done
--------

``make signoff`` from a fresh clone and the ``--release`` runs of the
current parts; the slew pin of release 3.1; release 2.4's power on its
judged workload (``workload_trim``).
