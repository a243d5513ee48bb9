Run r15: release 2.1
====================

Run r15 judged release 2.1 as a new user would: a fresh clone of commit
a3d743d with an empty build folder on this machine (15 cores, 47 GB), the
sign-off command's version 1.6d. ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` rebuilt every release, judged releases 1.1, 2.1 and 3.0 side by
side and ran each part's own checks, manifest, timing-model table, power
table and wire comparison. ``signoff run signoff/spot_engine_150lp.toml
--release -j 6`` then ran on the same build. CI ran on a clean clone of
c9d0a10 beside the last part of it.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``, builds (two flows at a time)
     - releases 1.0, 1.1, 2.0, 2.1 and 3.0 to their views
     - 13 minutes (14:58 to 15:11)
   * - release 3.0's whole run
     - SIGNOFF OPEN, 27 passed, open: drc (TM2.c)
     - 29 minutes
   * - release 2.1's whole run
     - SIGNOFF OPEN, 28 passed, open: drc (TM2.c)
     - 48 minutes
   * - release 1.1's whole run
     - SIGNOFF OPEN, 26 passed, open: mutants, drc, goals (as listed)
     - 52 minutes
   * - own checks, manifests, tables of the three parts
     - all passed; releases 1.0, 1.1, 2.0 and 3.0 equal to the manifests of
       runs r06, r08, r11 and r13
     - 33 minutes
   * - ``make signoff`` in all
     - exit 0, peak resident memory of one process 10 GB
     - 98 minutes
   * - release run of release 2.1 (``--release -j 6``)
     - SIGNOFF FAIL on TM2.c alone: 29 passed, record 26 of 26, mutants 28
       of 30 and 19 of 20; lock not applicable, since the clone has no lock
       folder beside it
     - 29 minutes (1,752 s), beside CI
   * - CI (``.ci/run``, empty HOME)
     - 40 passed, 0 failed, of 40 steps
     - 26 minutes

Release 2.1's recorded figures equal those of its first whole run in run
r14 digit for digit (53.1965 mW, setup +0.344157 ns, hold +0.101395 ns,
37,005 cells), and releases 1.1's and 3.0's rows in runs/signoff.csv were
written again unchanged. Its views equal those of run r14's build
(``grade150lp/release_2_1_manifest.txt``, now checked by
``check-release-2.1``).

Verdict lines
-------------

::

    release 1.1: SIGNOFF OPEN spot_engine_eco (not signed off): 26 passed; open: mutants, drc, goals
    release 2.1: SIGNOFF OPEN spot_engine_150lp (not signed off): 28 passed; open: drc
    release 3.0: SIGNOFF OPEN spot_engine_b4 (not signed off): 27 passed; open: drc
    release run: SIGNOFF FAIL spot_engine_150lp (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]

Mutant proofs under load
------------------------

Release 2.1's mutant draw caught 28 of 30 in run r14 and in the release run,
and 27 of 30 in ``make signoff``. In that run, with three whole runs side by
side, every proof of the sequential prover (mutants 5, 18, 29 and 102)
ended with an empty log under the sign-off command's CPU limit of 20 s, and
mutant 5, which the prover shows equivalent in under a second on a quieter
machine, counted as a survivor. The check passed in all three runs.
Release 3.0's equivalent mutant (3) was proved in the same run, so its draw
stayed at 26 of 30, the bar. The limit did not change with ``patience = 3``,
nor with patience 10 in a probe of release 3.0's mutant check.

Release 2.1 against release 2.0
-------------------------------

Release 2.0's figures are those of run r11 and of its power rerun in run
r14 on a database equal to run r11's manifest.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - peak power, slow corner
     - 67.553 mW
     - 53.197 mW
   * - flip-flops, clock gates, clock tree
     - 36.241, 0.083, 19.349 mW
     - 26.232, 0.245, 14.757 mW
   * - repair buffers, hold cells, SRAMs, logic
     - 5.421, 0.299, 4.814, 1.074 mW
     - 5.494, 0.409, 4.814, 1.087 mW
   * - idle cell power (own estimate), share
     - 4.7%
     - 2.20 of 40.75 mW, 5.4%
   * - less steep mesh
     - 83.944 mW, drop 0.558% / 0.547%
     - 69.288 mW, drop 0.473% / 0.466%
   * - setup, slow, func and bist
     - +0.483 ns
     - +0.344 ns
   * - setup, typical and fast, func and bist
     - +1.770, +2.130 ns
     - +1.632, +2.113 ns
   * - setup, shift, slow (sign-off's figure, recovery of the reset pins
       included)
     - +11.568 ns
     - +7.177 ns, the recovery of rst_strip_n in shift
   * - hold, fast, typical and slow
     - +0.119, +0.197, +0.302 ns
     - +0.101, +0.194, +0.307 ns
   * - core clock insertion, slow
     - 2.419 to 2.781 ns, 1,538 tree cells, 19.44 mW
     - 2.925 to 3.348 ns, 1,813 tree cells, 15.01 mW
   * - skew within a core clock tree, slow, typical, fast
     - 0.248, 0.153, 0.103 ns
     - 0.421, 0.252, 0.149 ns
   * - cells, flops, clock gates
     - 41,223, 7,457, 12
     - 37,005, 7,457, 90
   * - utilization, reported and placed
     - 62.2%, 66.42%
     - 62.1%, 65.84%
   * - static drop VDD, VSS
     - 0.397%, 0.426%
     - 0.355%, 0.288%
   * - DRC, LVS, antennas
     - clean but TM2.c, clean, 0
     - clean but TM2.c, clean, 0
   * - fill timing (own extraction), setup and hold at least
     - +0.665, +0.107 ns
     - +0.220, +0.097 ns, on the flow's copy of sign-off's extraction

By register group, summed over the eight beams (``make g150-power-table``
and ``make g150lp-power-table``):

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - duty at peak
     - release 2.0 (mW)
     - release 2.1 (mW)
     - gates
   * - window slots
     - 1,024
     - 0.031
     - 5.252
     - 0.313
     - 16
   * - mesh column terms
     - 1,080
     - 0.016
     - 4.038
     - 0.346
     - 64
   * - row and fy
     - 120
     - once a sweep
     - 0.627
     - 0.003
     - 8
   * - fetch_word and strip_addr
     - 136
     - 0.060
     - 0.551
     - 0.071
     - 16
   * - mesh capture registers
     - 128
     - 0.063
     - 0.657
     - 0.656
     - 0
   * - register file
     - 198
     - 0.021
     - 0.503
     - 0.504
     - 0
   * - SRAM read registers
     - 768
     - 1.000 (no enable)
     - 3.941
     - 3.943
     - 0
   * - other flops
     - 4,003
     - 0.885
     - 20.669
     - 20.392
     - 14

The gates of one enable are joined, so a gate counts once in the group of
its first register; the 78 gates draw 0.173 mW. The read path classes at
sign-off (review P1, ``scripts/path_classes.py --signoff``): strip B_DOUT to
read register +0.715 ns in release 2.0 and +0.678 ns in release 2.1, residue
DOUT to read register +0.885 and +0.697 ns.

The fill timing of release 2.1 reads the flow's copy of sign-off's
extraction, which is 0.08 ns below sign-off at the worst path, so its
+0.220 ns is not comparable with release 2.0's figure on the platform's
rules; the fill takes 0.041 ns of setup and 0.008 ns of hold.

Excerpts
--------

Wire agreement on the judged database (``build/g150lp/flow/reports/wire_agreement.rpt``)::

    platform: worst setup +0.401 ns; slack minus sign-off's at 200 endpoints: mean +0.030, range -0.040 to +0.489
    signoff:  worst setup +0.261 ns; slack minus sign-off's: mean -0.067, range -0.196 to +0.018;
              wire capacitance over sign-off's: total 1.053, per net median 1.099
    file:     worst setup +0.343 ns; slack minus sign-off's: mean -0.001, range -0.003 to +0.002

Clock gates (``make g150lp-gate-test-enable``)::

    build/g150lp/flow/6_final.v: 90 clock gates (12 of the RTL, 78 of synthesis), 90 with the test enable on test_mode
    the test enable check fails on the synthesized netlist, as it must

The layout is ``doc/layout_150lp.png`` and the wire demand at global routing
``doc/congestion_150lp.png``.
