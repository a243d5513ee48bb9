Run r07: the release rebuilt from main, TM2.c tried again
=========================================================

Run r07 rebuilt commit 41371f8 of main (release 1.0's build, d462452, with
documents, the picture's make target and the restated ``tool:`` row on top)
from a fresh clone with an empty build folder, with version 1.6d of the
sign-off command, and ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``.
Its purpose was to try the open ``tool:`` item TM2.c again with the newer
command, and to show that the release repeats from its checkout. Then
``signoff run signoff/spot_engine.toml --release --out build/signoff_release``
judged the same build.

.. list-table::
   :header-rows: 1

   * - step
     - elapsed
     - verdict
   * - ``make signoff`` (flow to views, sign-off with ``--record``, own
       checks, manifest, timing-model table)
     - 40 minutes (2,385 s; drc alone 2,012 s)
     - SIGNOFF OPEN, 28 passed; open: drc
   * - ``signoff run --release``
     - 19 minutes (1,159 s)
     - SIGNOFF FAIL, 29 passed; failed: drc (TM2.c)

.. code-block:: text

   PASS  slack        63 of 63 items passed, 119 s
   PASS  electrical   28 of 28 items passed, 112 s
   PASS  power        4 of 4 items passed, 442 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  lvs          11 of 11 items passed, 754 s
   OPEN  drc          3 of 4 items passed, 2012 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=58.5 period_ns=7.692 setup_slack_ns=0.44858 hold_slack_ns=0.097671 ...
   SIGNOFF OPEN spot_engine (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

The release run printed every check as the whole run did; the record check
compared the run with runs/signoff.csv and passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1153 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.32, 975.24) in spot_engine [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL spot_engine (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A clean clone of this commit's parent (32d4e4d) with an empty HOME then
passed CI: ``12 passed, 0 failed`` in 13 minutes (799 s).

TM2.c tried again
-----------------

The newer command runs the same kit density deck and reads the same
densities as in r06 (drc/density.log of this run):

.. code-block:: text

   Activ      Density % = 38.96%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.35%  [Min = 15.00%]
   Metal1     Density % = 41.26%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.93%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 39.15%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 43.04%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 47.67%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.24%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Its configuration still has no means to leave a layer to the chip (the
``[decks]`` keys are density, extra_rules, magic, own, replaced, ends_at_def
and waivers for sky130 only), so the item stays open with its ``tool:``
reason. The block cannot meet the rule itself without drawing on TopMetal2,
which the specification gives to the chip's straps.

Repeatability
-------------

The record that ``--record`` wrote, runs/signoff.csv, is equal to r06's, and
every view in the manifest has the size and SHA-256 that r06 recorded: the
filled GDS (cb296aae...), the LEF (b4ad80e6...), the three Liberty and SPEF
files, the netlist, the three SDC files and the spare list. The own checks
passed as in r06 (utilization 62.43%, decap 5.50%, spares, idle power,
fill-timing, scan shift, four-state, netlist BIST, equivalence, the floorplan
and abstract check and its failure on the moved pin). Between d462452 and
41371f8 the flow gained only the picture's make target, and sign-off's inputs
only the pending row's wording, so ``make signoff`` on the tag gives the same
build.
