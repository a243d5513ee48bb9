Build and test
==============

Every release is built from the repository by make, into ``build/``, and
judged there by the sign-off command. ``build/`` is not part of the
repository. Make it a link to a scratch folder before building if the
checkout lies on a small disk. The tools and the step each one runs are
listed in Tools, with their versions.

Building
--------

The current parts, releases 1.2, 2.4 and 3.1, are made from patched copies
of the source. ``make eco-source`` writes release 1.1's (the base RTL with
the count-wrap patch), and ``g130-source``, ``g150t-source`` and
``b4-source`` add each part's patches, the RTL repair last. Releases 1.0,
2.0 and 2.1 are built as well, from the unrepaired source, because the
current parts take their outline, pins and abstract from them. Each flow
runs from synthesis to the filled GDS and the views. The layout stages run
on ``THREADS`` threads (8 by default), the count with which every manifest
was made.

.. list-table::
   :header-rows: 1

   * - release
     - build target
     - views target
     - views folder
   * - 1.0
     - ``make build-1.0``
     - ``make views``
     - ``build/flow/views/``
   * - 1.2
     - ``make build-1.2``
     - ``make g130-views``
     - ``build/g130/flow/views/``
   * - 2.0
     - ``make build-2.0``
     - ``make g150-views``
     - ``build/g150/flow/views/``
   * - 2.1
     - ``make build-2.1``
     - ``make g150lp-views``
     - ``build/g150lp/flow/views/``
   * - 2.4
     - ``make build-2.4``
     - ``make g150t-views``
     - ``build/g150t/flow/views/``
   * - 3.1
     - ``make build-3.1``
     - ``make b4-views``
     - ``build/b4/flow/views/``

Each views folder holds the filled GDS, the LEF abstract, Liberty and SPEF
per corner, the netlist, an SDC per mode and the spare groups. Any flow
target of a part runs as ``make g130-TARGET``, ``g150-TARGET``,
``g150lp-TARGET``, ``g150t-TARGET`` or ``b4-TARGET``. ``make
build-releases`` makes the sources one at a time and builds the releases
two flows at a time (1.0 beside 2.0, 3.1 beside 2.1, then 1.2 beside 2.4).
In run r20 the builds took 22 minutes with the sources already made (15
cores, 47 GB).

The ECOs that made releases 1.1 and 2.2 (``eco/count_wrap``,
``eco/beam_trim``) and release 2.3's fill ECO (``grade150t/fill_eco``) stay
in the tree, outside the build and CI, since the current parts are built
from RTL. They run at commit 04b07e8 (``make build-1.1``, ``make
build-2.2``, ``make g150t-fill-eco``), as do the builds of releases 1.1 to
2.3 and 3.0. The slew ECO on the routed layout (``flow/slew_eco.tcl``, the stage
``6_5_slew`` with ``SLEW_ECO = 1``) runs in release 3.1's build. It did up
to commit fc08454, was left out at 60413c5, where release 3.1's layout had
no load pin near the slew limit, and is back since run r24.

Sign-off runs
-------------

Each current part has three make targets, and a fourth that runs them in
order.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``build-1.2``, ``-2.4``, ``-3.1``
     - the flows to the part's views
   * - ``judge-1.2``, ``-2.4``, ``-3.1``
     - the part's whole sign-off run, on ``SIGNOFF_CORES`` cores, into
       ``build/g130/signoff``, ``build/g150t/signoff`` or
       ``build/b4/signoff``
   * - ``checks-1.2``, ``-2.4``, ``-3.1``
     - the part's own checks, its views' manifest and its timing-model
       table
   * - ``signoff-1.2``, ``-2.4``, ``-3.1``
     - the builds the part needs, then its judge and checks targets

``make signoff-1.0``, ``-2.0`` and ``-2.1`` still judge the earlier
releases built from RTL. A sign-off run empties its output folder first.
``SIGNOFF_FLAGS=--record`` writes a run's figures into
``runs/signoff.csv``.

make signoff
~~~~~~~~~~~~

``make signoff`` rebuilds every release (``build-releases``) and judges the
current parts, ``CURRENT_PARTS`` (releases 1.2, 2.4 and 3.1). Their whole
sign-off runs go one after another, each on ``SIGNOFF_CORES`` cores (12 by
default) under ``scripts/peak_memory.py``. Each run's log, exit status and
peak file are written to ``build/logs/judge-PART.log``, ``.status`` and
``.peak``. Then each part's checks target runs, one part at a time, since
the parts share the earlier releases' views; its own checks, its views'
manifest and its timing-model table each run whatever the others gave.
Releases 1.0, 2.0, 2.1, 1.2, 2.4 and 3.1 are then compared with the
manifest of the run that released them (``SIGNOFF_MANIFEST_CHECKS``). Each
check gets a line in ``build/logs/signoff_summary.txt``, which also holds
each run's verdict, exit status, peak memory and time, and the last line
gives the exit status. The target fails if a run fails to run or prints no
verdict, or if any own check, manifest or table fails.

``scripts/peak_memory.py`` runs a command, sums the resident memory of every
process below it from ``/proc`` every 2 s, and writes the peak (GB of 2^30
bytes, as the machine's 47 GB are counted) and the elapsed time to the file
given by ``--out``. It passes the command's exit status on, and fails if it
cannot run the command (exit 127) or cannot take a sample (exit 125). Memory
that processes share is counted once for each of them, so the sum is an
upper bound.

The runs are not started side by side, for two reasons. Three whole runs
side by side need more than 47 GB, and under that load the mutant proofs
are starved of CPU, so that a proof times out and its mutant counts as a
survivor (Earlier schedules below, and Releases, Release 2.1, Weaknesses).
One after another, each run has the machine's memory and cores to itself.

Measured peaks
~~~~~~~~~~~~~~

Each whole run was measured alone under ``scripts/peak_memory.py`` with
``SIGNOFF_CORES=12``, release 3.0's first and release 1.1's after it, on the
views of ``make build-1.1 build-3.0`` (``THREADS=8``, 11.5 minutes with the
sources already made). Other layout and simulation jobs ran on about 8
cores of the machine meanwhile (load average 3 to 15), so the times are
somewhat longer than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - run
     - output folder
     - verdict
     - peak memory
     - time
   * - ``judge-3.0``
     - ``build/b4/signoff``
     - SIGNOFF OPEN, 29 passed, open: drc (TM2.c); mutants 26 of 30 (mutant
       3 proved equivalent) and 18 of 20, record 26 of 26
     - 13.77 GB, 333 s in
     - 19.1 minutes (1,148 s), drc ended at 1,144 s
   * - ``judge-1.1``
     - ``build/eco/signoff``
     - SIGNOFF OPEN, 28 passed, open: mutants (22 of 30), drc (TM2.c), goals
       (nets rerouted 42), record 26 of 26
     - 22.81 GB, 593 s in
     - 34.5 minutes (2,070 s), drc ended at 2,062 s

Both runs end on the open items of runs r13 and r15, and the record check
found every recorded figure again. Each passes two checks more than in run
r15, the lock check among them, which run r15's clone had no lock folder
for. The DRC check ends last in both runs, a few seconds before the run, so
it sets their length.

The two peaks add up to 36.6 GB, which would leave 22% of the 47 GB free.
A pair side by side must leave at least 30% free, and release 2.2's run has
not been measured, so the runs go one after another.

Measured in run r22 on a fresh clone of 6157a9a (15 cores, 47 GB), with
releases 1.2, 2.4 and 3.1 current and ``SIGNOFF_CORES=8``, beside CI for
its first 47 minutes: 159 minutes in all, builds of every release 23
minutes, the three whole runs 88 minutes (31.8 at a peak of 25.29 GB, 32.6
at 22.33 GB, 23.4 at 14.18 GB), own checks, manifests and tables about 48
minutes; exit 1 on the three listed own checks alone.

Measured in run r18 on a fresh clone of a412065 (15 cores, 47 GB), with
releases 1.1, 2.3 and 3.0 current: 188 minutes in all, builds of every
release 21.7 minutes, the three whole runs 78.4 minutes (32.8 at a peak of
23.34 GB, 29.5 at 23.89 GB, 16.1 at 13.26 GB), own checks, manifests and
tables 88.3 minutes, of which release 2.3's own checks with the seven power
runs of its before-and-after table took 62. It needs 24 GB of free memory,
12 free cores and 31 GB of disk under ``build/``. A machine with fewer cores
sets ``SIGNOFF_CORES`` lower and takes longer.

Every configuration carries ``patience = 3``. On this machine the slowest
step of a mutant proof took 2.67 s of the prover and the proof model 6.2 s.

Earlier schedules
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - schedule
     - time of ``make signoff``
     - memory and proofs
   * - r13
     - releases 1.1, 2.0 and 3.0 side by side, 5 cores each
     - 85 minutes: builds 13, sign-off runs 43 (release 2.0's the last,
       its drc ended at 2,558 s), own checks, manifests and tables 29
     - not measured
   * - r15
     - releases 1.1, 2.1 and 3.0 side by side, 5 cores each
     - 98 minutes: builds 13, sign-off runs 52 (release 3.0's ended at 29,
       2.1's at 48, 1.1's at 52), own checks, manifests and tables 33
     - the three runs together up to about 43 GB, one process at most
       10 GB; release 2.1's mutant 5 timed out and counted as a survivor
       (27 of 30 instead of 28)
   * - fresh clone, 15 cores, 47 GB
     - releases 1.1, 2.1 and 3.0 side by side, 5 cores each
     - no verdict for release 1.1
     - release 1.1's run killed by the kernel for lack of memory about 12
       minutes in, its sign-off process at 9.3 GB while the other runs' DRC
       processes were up; one mutant proof timed out and counted as a
       survivor

Continuous integration
----------------------

The test command is ``make ci``, which ``.ci/run`` calls on a clean clone.
It makes the patched sources of releases 1.1, 1.2, 2.0, 3.1, 2.2 and 2.4,
then runs six chains side by side, each in its own log under
``build/logs/``, and three steps after them.

.. list-table::
   :header-rows: 1

   * - chain
     - steps
   * - 1, releases 1.0 and 1.2
     - release 1.0's flow from synthesis to the GDS and views, their
       equality with run r06's manifest, sign-off's layout, timing and logic
       checks of the routed design, the floorplan and abstract check, timing
       with the GDS fill, the equivalence check, the scan shift, four-state
       and netlist BIST simulations; then release 1.2's lock, design and
       bench checks, its flow to the views and their equality with its
       manifest, sign-off's layout, timing and logic checks, its equivalence
       check and the rule tests on its RTL
   * - 2, release 2.0
     - the grade's lock, design and bench checks, its flow to the views and
       their equality with run r11's manifest, sign-off's layout, timing and
       logic checks of the routed grade, and its equivalence check
   * - 3, release 3.1
     - the derivative's lock, design and bench checks, the patched bench at
       eight beams on release 2.0's RTL in both simulators, its flow to the
       views and their equality with its manifest, sign-off's layout,
       timing and logic checks, its equivalence check and the rule tests on
       its RTL
   * - 4, function of releases 1.0, 1.1 and 2.2, and the rule tests' bad input
     - lock, design, bench, coverage and mutants, which need no layout,
       release 1.1's and 2.2's lock, design and bench checks, the trim's own
       mutants, and the seven fault tests, each of which must fail on release
       1.1's unrepaired RTL
   * - 5, release 2.1
     - release 2.1's lock, design and bench checks, its flow to the views,
       the check that every clock gate's test enable is test_mode (and its
       failure on the synthesized netlist), sign-off's layout, timing and
       logic checks of the routed design, and its equivalence check
   * - 6, release 2.4
     - release 2.4's lock, design and bench checks, its flow from synthesis
       to the views and their equality with its manifest, sign-off's layout,
       timing and logic checks, its equivalence check, the power patch's
       own mutants and the rule tests on its RTL
   * - after the chains
     - the workload-period check and its failure on release 1.1's bench, the
       abstract comparison of release 2.0 with release 1.0 and of release
       2.1 with release 2.0, each with its failure on a moved pin, since
       they read other chains' results

Three steps were dropped as repeats: ``signoff run --early`` on release
1.0's placed design, whose constraints and taps the routed design's checks
judge again, the abstract's failure on a moved pin as a step of its own,
which runs inside the abstract comparison, and ``release-manifest``, which
runs inside ``check-release-1.0``. Every step runs, and the last line counts
them (``N passed, N failed, of M steps``).

.. list-table::
   :header-rows: 1

   * - clone
     - steps
     - time
     - machine
   * - commit c1688c2 (run r13), empty HOME
     - 33 passed, 0 failed, of 33, four chains
     - 17 minutes (1,008 s)
     - 15 cores, 47 GB, nothing else running
   * - commit c9d0a10 (run r15), empty HOME
     - 40 passed, 0 failed, of 40, five chains
     - 26 minutes
     - 15 cores, 47 GB, beside the end of run r15's ``make signoff`` and
       its release run
   * - commit 4fdab8f (run r17), empty HOME
     - 52 passed, 0 failed, of 52, six chains
     - 37 minutes
     - 15 cores, 47 GB, beside release 2.3's own checks and power runs
   * - commit 722c124 (run r20), empty HOME
     - 47 passed, 0 failed, of 47, six chains
     - 57 minutes
     - 15 cores, 47 GB, beside release 1.2's whole run on 6 cores
   * - commit 6157a9a (run r21), empty HOME
     - 47 passed, 0 failed, of 47, six chains
     - 46 minutes
     - 15 cores, 47 GB, beside run r22's rebuild of every release (load
       up to 50)
