Run r21: release 1.2's whole run, release 3.1's slew ECO
========================================================

Run r21 finishes the judging of the repaired parts that run r20 left open:
release 1.2's whole run on its final layout (release 1.1's pins), and a
slew ECO on release 3.1's routed layout for the one pin over the slew limit,
with a new whole run. Main build of this machine (15 cores, 47 GB, sign-off
1.6d), ``THREADS=8``; release 1.2 on 8 sign-off cores and release 3.1 on 7,
side by side, with ``--record``. Figures are from the views of commit
3d3060a (release 3.1) and 93eb0a5 (release 1.2, unchanged since).

Release 1.2
-----------

``make judge-1.2 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``, 06:39 to 07:23
UTC: **SIGNOFF OPEN**, 29 passed; open: drc (TM2.c, the listed ``tool:``
item); not applicable: rebuilt, levels, faults, record. From its report:

* setup +0.379 ns (func and bist, slow: ``strip_beam[2]`` to
  ``u_strip_fill.strip_ready``), hold +0.099 ns (fast); slack 63 of 63,
  electrical 28 of 28, frozen 4 of 4;
* 66.57 mW on ``workload`` at the slow corner (release 1.1: 58.50 mW; of
  it sequential 36.34 mW and clock 17.46 mW); the repair adds 1,314
  registers (8,541 against release 1.1's 7,227 flops), none of them behind
  a clock gate, since release 1.2 keeps release 1.0's flow without gates
  from synthesis;
* drop 0.371% VDD and 0.356% VSS (at most 1.6%);
* 45,101 logic cells, 68.8% of the core placed;
* mutants 27 of 30 and 17 of 20, coverage 98.8% of lines and 97.9% of
  branches;
* DRC: every rule but TM2.c passes, with the densities Activ 39.37%,
  GatPoly 19.76%, Metal1 41.00%, Metal2 35.87%, Metal3 38.19%, Metal4
  42.51%, Metal5 46.82%, TopMetal1 43.24% and TopMetal2 0.00%; LVS clean;
  router DRC 0; antennas 0.

``make checks-1.2 THREADS=4``: 11 of 11 own checks pass (bench, abstract,
floorplan, layout checks, fill timing, scan shift, four-state, BIST on the
netlist, equivalence, idle power, rule tests); the views equal
``grade130/release_1_2_manifest.txt``; the timing-model table lists 1,446
port figures that differ from the block's own port timing by more than
20 ps (``build/g130/flow/model_timing/ports_over_limit.txt``), as the
earlier parts' tables do.

Release 3.1: the slew pin
-------------------------

Run r20's one slew miss, ``load_slew16233/A`` at 0.7595 ns against 0.75 ns,
is the only load of a two-pin net driven by a ``sg13g2_buf_16``. Its pins
lie 259 um apart (858, 595 and 811, 383 um), one in the residue channel and
one below the residue row, and the 40 um gap between residue SRAMs 2 and 3
is full; the router led the net round the east end of residue SRAM 3 on
Metal4 and Metal5, 1,772 um of wire. The electrical repair buffers a net
from its pins' places, so it saw a short net; its last pass read 0.746 ns
there (under the limit, so no pin counted) and the metal fill added the
rest. Two more nets of the same kind were found on the flow's copy of
sign-off's wires with the test ports free: the test-mode net to the strip
clock gate's ``SCE`` (1,970 um, 0.728 ns) and ``load_slew16522/A`` (0.70
ns, 0.72 ns with the fill, under the limit).

``flow/slew_eco.tcl`` (``SLEW_ECO = 1``, the derivative alone) runs on the
electrical stage's routed database before the fill: every load pin over
95% of the 0.75 ns limit gets a ``sg13g2_buf_8`` at the point of its net's
route that lies farthest from both the driver and the load, only the new
buffers are legalised, the two changed nets of each are routed again, and
the stage fails if a pin is still over the limit. On release 3.1 (log
``build/b4/flow/reports/6_5_slew.log``):

.. code-block:: text

   slew ECO: pass 1, 2 load pins over 0.7125 ns
   slew ECO: load_slew16233/A 0.7462 ns, net net16279 routed 1772 um, buffer slew_eco16564 at (1537.6, 370.4)
   slew ECO: u_strip_gate.u_cell/SCE 0.7283 ns, net net16254 routed 1970 um, buffer slew_eco16565 at (21.2, 315.4)
   slew ECO: pass 2, 0 load pins over 0.7125 ns
   slew ECO: 2 buffers; 0 load pins over 0.7125 ns, 0 over the limit
   slew ECO: load_slew16233/A now 0.2267 ns
   slew ECO: u_strip_gate.u_cell/SCE now 0.2022 ns
   worst slack max 0.86
   worst slack min 0.11

With the limit lowered to 0.74 ns and no pass allowed (a copy of the
settings, its own build folder) the stage stopped with "slew ECO: 1 load
pins over the slew limit" and wrote no database.

``make build-3.1 THREADS=8`` then redid only the ECO, the fill and the views
(5 minutes). ``make judge-3.1 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``,
06:49 to 07:17 UTC: SIGNOFF FAIL, 27 passed; failed: electrical, only
because the three pending rows of the slew pin now found nothing failing
under them; open: drc (TM2.c). The rows were taken out, and ``signoff run
signoff/spot_engine_b4.toml --only electrical --out
build/b4/signoff_electrical`` passed 28 of 28. Against run r20: setup
+0.978 ns and hold +0.105 ns unchanged, cell area 686,215 to 686,262 um2,
wire 2.90163 to 2.90164 million um; 40.66 mW, drop 0.316% and 0.304%,
mutants 26 of 30 and 17 of 20, coverage 98.9% and 98.0%. DRC densities:
Activ 39.82%, GatPoly 19.66%, Metal1 41.35%, Metal2 36.53%, Metal3 38.83%,
Metal4 43.03%, Metal5 47.24%, TopMetal1 43.97%, TopMetal2 0.00%.

``make checks-3.1 THREADS=4``: 15 of 17 own checks passed on the first run.
``b4-bench`` fails on the locked ``count_wrap`` (listed). ``b4-check_floorplan``
stopped on its usage line, since the derivative passes
``--signoff-config`` before ``--utilization-reported`` and the script took
the options in one order only; with the script mended (commit 6157a9a) it
passes, reporting 64.0% of the core at RTL freeze (not judged against the
plan's 62%). The new views make
``b4/release_3_1_manifest.txt``.

Hand-off timing views
---------------------

Each corner's Liberty view is written in a session of its own, with only
that corner's libraries loaded (``flow/views.tcl``, one ``make`` target for
each corner), so the fast view carries the fast clock-to-output: release
1.2's test port reads 1.779 ns fast against 4.396 ns slow, release 3.1's
1.768 ns against 4.495 ns.

CI
--

A clean clone of commit 6157a9a, ``env -u HOME HOME= .ci/run``: 47 passed, 0
failed, of 47 steps, 07:38 to 08:24 UTC (46 minutes), beside run r22's
rebuild of every release.

Not done
--------

Release 2.4 was not laid out or judged again on the main build: its whole
run of run r20 stands (run r22 judged it from a fresh clone). The
``--release`` runs are in run r22's record. Reset-net crosstalk and chip-level
timing with the views were not analysed.
