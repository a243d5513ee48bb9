Run r22: make signoff from a fresh clone of 6157a9a
===================================================

A fresh clone of commit 6157a9a in its own folder, with ``build`` a link to
an empty folder, ran ``make signoff SIGNOFF_CORES=8 THREADS=8
SIGNOFF_FLAGS=--record`` on this machine (15 cores, 47 GB, sign-off 1.6d),
07:37 to 10:16 UTC (159 minutes), beside run r21's CI for its first 47
minutes. It rebuilt every release that the commit builds (1.0, 2.0, 2.1
and the current parts 1.2, 2.4 and 3.1) in 23 minutes, ran the three
current parts' whole sign-off runs one after another, then their own
checks, manifests and timing-model tables. ``make signoff`` exited 1, on
the three own checks that are listed as failing; everything else passed.

Summary (``build/logs/signoff_summary.txt``, own checks that passed left
out):

.. code-block:: text

   pass  release 1.2: own checks, manifest and timing-model table (build/logs/checks-1.2.log)
   fail  release 2.4: own checks, manifest or timing-model table (build/logs/checks-2.4.log)
         own check g150t-bench failed
         own check g150t-own-fill-timing failed
   fail  release 3.1: own checks, manifest or timing-model table (build/logs/checks-3.1.log)
         own check b4-bench failed
   pass  check-release-1.0
   pass  check-release-2.0
   pass  check-release-2.1
   pass  check-release-1.2
   pass  check-release-2.4
   pass  check-release-3.1
         release 1.2: SIGNOFF OPEN spot_engine_130 (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record; sign-off exit 0; peak 25.29 GB, 31.8 min
         release 2.4: SIGNOFF OPEN spot_engine_150t (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, drc, goals; not applicable: lock, rebuilt, levels, faults, record; sign-off exit 0; peak 22.33 GB, 32.6 min
         release 3.1: SIGNOFF OPEN spot_engine_b4 (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record; sign-off exit 0; peak 14.18 GB, 23.4 min

* Every current part's views equal its committed manifest, and releases
  1.0, 2.0 and 2.1 equal theirs: the layouts rebuild byte for byte from
  committed files.
* The figures that ``--record`` wrote into the clone's ``runs/signoff.csv``
  equal the committed file, that is those of runs r20 and r21 on the main
  build.
* Open items are the listed ones alone: TM2.c on every part (a ``tool:``
  item), and on release 2.4 the locked bench's ``trim_bound`` part of
  ``workload_trim`` with the checks that need that run (Verification, The
  locked bench on the repaired parts).
* Sign-off's lock check does not apply in a clone that has no copy of the
  specification's locked limits beside it, so nothing is compared there;
  on the main build it passes (runs r20 and r21).
* Own checks: release 1.2 11 of 11, release 2.4 16 of 18, release 3.1 16 of
  17; the failures are the listed ones (``g150t-bench``,
  ``g150t-own-fill-timing`` at +0.147 ns with the fill, ``b4-bench`` on the
  locked ``count_wrap``). The timing-model tables list 1,446, 1,443 and 858
  port figures that differ from the block's own port timing by more than
  20 ps.

Release runs on the main build
------------------------------

``signoff run signoff/spot_engine_b4.toml --release --out
build/b4/signoff_release -j 8``, 09:39 to 09:55 UTC: SIGNOFF FAIL on drc
(TM2.c) alone, 29 passed, the record 26 of 26 (every recorded figure
repeated). A release run admits nothing open, so TM2.c fails it.

``signoff run signoff/spot_engine_130.toml --release --out
build/g130/signoff_release -j 8``, 10:09 to 10:34 UTC: SIGNOFF FAIL on drc
(TM2.c) alone, 30 passed, the record 26 of 26.

``signoff run signoff/spot_engine_150t.toml --release --out
build/g150t/signoff_release -j 12``, 10:35 to 10:58 UTC: SIGNOFF FAIL, 23
passed; failed: bench, coverage, mutants, gatesim, power, ir, drc, goals,
each on its listed item (``workload_trim``'s ``trim_bound`` and the checks
that need that run, TM2.c), the record 25 of 25.

CI
--

A clean clone of commit 9c925da (this record but this section),
``env -u HOME HOME= .ci/run``: 47 passed, 0 failed, of 47 steps, 11:11 to
11:54 UTC (43 minutes), with nothing else running.
