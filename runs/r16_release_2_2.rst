Run r16: release 2.2, the beam trim
===================================

Release 2.2 was built as a functional ECO on release 2.1's routed database
through a series of trials on this machine (15 cores, 47 GB, THREADS=8), each
judged by sign-off's layout checks or a whole run, and then judged as a new
user would: a fresh clone with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` and release 2.2's release run, with the sign-off
command's version 1.6d.

Trials
------

Each trial rebuilt the ECO's stages from the patch (``make trim-final``, about
five minutes) and was read in sign-off's reports.

.. list-table::
   :header-rows: 1

   * - trial
     - what was seen
     - cause and fix
   * - 1
     - setup -1.10 ns at ``column_new[14:16]`` of beams 0, 6 and 7
     - the trim's adder sat on the column value, behind the 17 x 9
       multiplier. The trim moves every column by the same amount, so the
       slopes keep their values: the adders moved to the first window word
       and the accumulator's start, behind the column registers
   * - 2
     - setup -6.36 ns through ``u_trim_load``, combinational loops reported
     - the load split moved the adders' own inputs onto their outputs; the
       patch's cells are now left out of the split
   * - 3
     - setup -0.22 ns, copy -> first word -> bit window's clock gates
     - the copy loads only at a beam's start, and is read at prime and at
       the accumulator's load, each at least two cycles later: two-cycle
       paths from the copy through the adders, with the assertion
       ``trim_settled``
   * - 4
     - clock slew 0.82 ns and 0.52 ns (typical, limit 0.15) at BEAM_TRIM's
       registers; reset fanout 12 (limit 8); 16 inputs without a buffer;
       one cell moved
     - each byte gate drives its registers through a leaf buffer, with the
       registers kept at the register file; resets go to neighbours' reset
       nets with room or a new reset buffer; input buffers for the inputs
       that release 2.1 left unread; cell and net names kept apart in the
       repair stage, where ``_31812_`` named both
   * - 5
     - own checks: decap gone, scan chains broken, test enables of the byte
       gates on a spare's tie, copies anchored at the register file, 38
       decap cells moved
     - only fill cells are removed; scan inputs are never split; the test
       enable comes from a functional gate; the copies sit with their
       adders; every old cell is locked before the repairs, since the
       timer does not see decap
   * - 6
     - a chain forked behind a hold buffer; register clock skew 0.63 ns
     - new flops go in just before the next scan input; the byte gates
       hang one level above the register clock's leaves (skew 0.526 ns)
   * - 7
     - whole run: power 65.52 mW on ``workload_trim`` against 53.58 mW on
       release 2.1's workload; nets routed again 1,718 against 1,717
     - the power goal is listed as open (``signoff/pending``); the goal on
       nets routed again is sign-off's count

The bench's bound mapping was one cycle off in its first form (the pixel
bus has ``out_format``'s register behind PIX_LAT), and its bound plan aimed
a write before beam 1's start too soon after RUN; both were corrected
before the trials' whole run. The trim's own mutants were caught 19 of 21
on the judged commit; two bench runs added after it catch 21 of 21.

Release run
-----------

A fresh clone of commit 0fae3a5 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (THREADS=8, SIGNOFF_CORES=12). During its builds,
before any sign-off run, the clone was moved forward to e59c05a, whose only
changes were release 2.2's goal on nets routed again, two pending rows and
the ECO picture, none of which a build reads. Release 2.2's release run
(``signoff run signoff/spot_engine_trim.toml --release -j 4``) ran in the
same clone beside release 1.1's whole run, once the builds were done.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time, peak memory
   * - ``make signoff``, builds
     - releases 1.0 to 3.0 and 2.2 to their views
     - 15 minutes
   * - release 1.1's whole run
     - SIGNOFF OPEN, 26 passed, open: mutants, drc, goals (as listed)
     - 32.1 minutes, 23.17 GB (beside the release run)
   * - release 2.2's whole run
     - SIGNOFF OPEN, 27 passed, open: drc (TM2.c), goals (power); mutants 28
       of 30 and 19 of 20
     - 31.5 minutes, 24.29 GB
   * - release 3.0's whole run
     - SIGNOFF OPEN, 27 passed, open: drc (TM2.c)
     - 17.5 minutes, 13.94 GB; mutants 26 of 30 (at the bar) and 18 of 20
   * - own checks, manifests, tables
     - release 1.1's passed (releases 1.0 and 1.1 equal to the manifests of
       runs r06 and r08, the flag's 12 mutants caught); releases 2.2's and
       3.0's were still running when this record was written, so make
       signoff's exit status is not recorded
     - more than 35 minutes
   * - release run of release 2.2 (``--release -j 4``)
     - SIGNOFF FAIL on drc (TM2.c), goals (power) and record, which had no
       row of release 2.2 yet since the run came before ``make signoff``
       recorded one; 27 passed, mutants 27 of 30 and 19 of 20
     - 25.6 minutes, 15.12 GB

The release run beside release 1.1's whole run caught one mutant fewer than
release 2.2's own whole run, which ran alone: the load of a second run
costs a proof, as the review of release 2.1 found. Both are above the bar.

Release 2.2 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run r15)
     - release 2.2 (run r16)
   * - cells added, moved
     - -
     - 1,063 added (the patch's 751 cells, 42 clock, reset, input and split
       cells, 136 repeaters of the insertion and 134 of the repairs), 0 moved,
       0 removed but
       fill
   * - nets routed again
     - -
     - 1,718 by sign-off's count: the ECO's list of 1,435 and 283 routed
       again around them
   * - setup, func/bist, slow; fast; typical
     - +0.344 ns
     - +0.293 ns; +2.129 ns; +1.652 ns
   * - setup, shift, slow
     - -
     - +7.170 ns
   * - hold, every mode: fast; slow; typical
     - +0.101 ns; +0.307 ns
     - +0.100 ns; +0.309 ns; +0.191 ns
   * - recovery, removal
     - +1.518 ns, +0.243 ns
     - +1.518 ns, +0.222 ns
   * - new path classes, sign-off func, setup slow
     - -
     - BEAM_TRIM to the copies +1.640 ns, column registers to the adders
       +0.331 ns, copy through the adders (two cycles) +8.2 ns or more
   * - register clock: leaves that took sinks
     - -
     - 26 leaves, fanout at most 8, worst slew 0.122 ns (typical), skew
       within a leaf at most 0.005 ns; tree skew 0.526 ns (own limit 0.5)
   * - power, workload_trim (mixed trims)
     - -
     - 65.52 mW (goal 57.4, open)
   * - power, release 2.1's workload
     - 53.20 mW
     - 53.58 mW
   * - idle
     - 5.4%
     - 5.5% (2.27 of 41.03 mW)
   * - static drop
     - 0.355%
     - 0.440%
   * - scan chains
     - 16, longest 482
     - 16, longest 532
   * - DRC, LVS, antennas
     - clean but TM2.c, clean, 0
     - clean but TM2.c, clean, 0

Sign-off report excerpts (``build/trim/signoff/report.json`` of the
clone)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   28 of 28 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/TM2.c: Min. global TopMetal2 density 25.00% [open: tool: ...]
    FAIL  goals        6 of 7 items passed
            fail power_mw: 65.519 (at most 57.4) [open: ...]
    SIGNOFF OPEN spot_engine_trim (not signed off): 27 passed; open: drc, goals

The ECO's picture is ``doc/eco_trim.png``.

Release 2.2's own checks were run one by one on the database of the last
trial, whose thirteen views equal the clone's byte for byte (the manifest
``eco/beam_trim/release_2_2_manifest.txt`` was written from them): every
check passed but ``trim-layout-checks``, which fails on the register clock's
skew of 0.526 ns against its own limit of 0.5 ns. ``trim-mutants`` caught 21
of 21 on commit 0b9fcbf.

CI (``.ci/run`` with an empty HOME) on a clean clone of commit f1cdb1d passed
47 of 47 steps in 27.8 minutes (1,669 s), beside run r16's own checks.
