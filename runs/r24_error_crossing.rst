Run r24: stream errors kept across a clear, the three parts laid out again
=========================================================================

The strip side passes a stream error to the core with a four-phase
request and acknowledgment. While the acknowledgment was seen
(``ack_seen``), the branch that lowers ``error_request`` had priority, so
an error beat taken in that window was dropped, and one taken while the
request was still high was merged into a request that the register file
might already have flagged. A write of 1 to STRIP_ERROR between two short
lines a few strip cycles apart then left the bit at 0, although the second
line came after the clear. Run r24 mends the three parts' repair patches,
adds a rule test that fails before the mend, and lays the three current
parts out and judges them again. Main build of this machine (15 cores, 47
GB, sign-off 1.6d), ``THREADS=8``.

The mend
--------

``strip_fill`` keeps an error beat taken while ``error_request`` or
``ack_seen`` is high in ``error_pending`` and raises a new request once
both are low. ``error_pending`` holds the strip clock's gate open, since
the gated clock can stop after the last beat. An error taken a few cycles
before a clear can therefore set the bit again after it, which the
specification now states (Stream errors). The other crossings carry levels
or toggles (``link_hold``, ``link_held``, the full and free toggles, the
core reset's request and held level) and lose no event, and the register
clock is divided from the core clock.

.. list-table::
   :header-rows: 1

   * - ``strip_error_clear`` (both simulators)
     - before the mend (1.2, 2.4, 3.1)
     - after
   * - two one-beat lines 4 to 7 strip cycles apart, the clear swept
       across them at eight strip phases
     - fails on every part: 139, 171 and 141 cases read STRIP_ERROR 0, at
       every gap once BVALID comes four or more core edges after the first
       line; ``beam 0 taken at core edge 112470, BVALID at core edge
       112474, beam 1 taken at core edge 112478 (5 strip cycles after the
       first) ... STATUS 0x00000002`` (release 2.4)
     - passes: 1,571, 1,613 and 1,578 swept cases, 232, 265 and 234 with
       BVALID between the lines, none reading 0; 32 to 35 control cases

Before the mend means the RTL of commit 6f91553, run with the new test in
a checkout of its own. The test fails on release 1.1's RTL too, which has
the same crossing, and joins the fault tests of ``make
rules-tests-unrepaired`` (which passes). ``make rules-tests-all`` passes
all 60 runs (ten tests, both simulators, three parts) on the mended RTL.

Layouts
-------

Release 1.2 routed clean at the first attempt. Release 2.4's first layout
passed timing but failed two logic checks of sign-off:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4], scan_out[7]
   FAIL  equiv        5 of 6 items passed
         fail outputs: 4 of 212 outputs differ from the synthesised netlist: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]

The netlist drives every scan output and the response codes through
buffers of one tie cell. Stitching moves each scan output to its chain
but leaves the old buffer driving a net that keeps the port's name
(``write_verilog`` renames it ``net_scan_out_4_``). A later repair strung
those dead buffers, with inverters, into the buffering of the constant
that feeds ``s_axi_bresp`` and ``s_axi_rresp``. Release 3.1's flow has
removed such buffers before placement since its first layout; release
2.4's now does the same (16 buffers).

Release 3.1's first layout failed electrical, 22 of 28, five pins over
the slew limit at the slow corner, worst ``load_slew17182/A`` 1.137 ns: a
buffer pair that the electrical repair put across the lower residue row
(at (795, 374) and (796, 567)) was routed 1.5 mm round the row's west end.
Its residue channel was 52% full after placement, against 39% east of the
SRAM stack, so it got release 2.4's hold to 40% during placement. The
second layout still had two nets led round, a macro clock net of beam 3's
even strip SRAM tapped below both rows (1,124 um, 1.20 ns at its far
pin) and a net of 1,987 um, so the slew ECO went back into release 3.1's
build. That layout passed sign-off's quick run but failed the own check
``b4-macro-clocks``: ``gen_beam[3].u_strip_even.u_macro: clock leads its
earliest read register by -0.363 ns``. The electrical repair had sized
the macro clock buffer from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` behind a
buffer of its own, and the slew ECO added two more. The flow now keeps
the macro clock buffers and nets from every repair after the tree: the
net keeps its ``sg13g2_buf_8`` under the slew limit, and the slew ECO
buffers only the 1,987 um net.

.. list-table::
   :header-rows: 1

   * - release 3.1 (main build)
     - first layout
     - channel held to 40%, slew ECO
     - and macro clocks kept from repairs
   * - electrical (sign-off)
     - 22 of 28
     - 28 of 28
     - 28 of 28
   * - setup, hold (sign-off)
     - -
     - +0.852, +0.130 ns
     - +0.852, +0.130 ns
   * - least macro clock lead (own check)
     - -
     - -0.363 ns
     - +0.126 ns

On the main build, release 1.2's whole run ended SIGNOFF FAIL on ``record``
alone besides TM2.c (its figures had moved with the layout), so the three
parts' figures were recorded with ``--record --only`` on the checks that
give them (commits cadbbfa and 8e26e8a). Releases 2.4 and 3.1 were judged
on the main build only in quick runs of the layout and logic checks.

Whole runs
----------

A fresh clone of commit cadbbfa, with ``build`` a link to an empty
folder, ran ``make signoff SIGNOFF_CORES=8`` from 21:28 UTC: every release
rebuilt, the whole runs of releases 1.2 and 2.4, their own checks and every
manifest. Release 3.1's layout changed while it ran (commit 8e26e8a), so
its whole run and own checks in that clone were stopped on purpose, and a
fresh clone of 8e26e8a ran ``make signoff SIGNOFF_CORES=8
CURRENT_PARTS=3.1`` from 22:47 UTC: every release rebuilt and compared with
its manifest, release 3.1's whole run and own checks. Releases 1.2 and 2.4
build the same views at both commits.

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
     - SIGNOFF OPEN, 29 passed, open drc (TM2.c)
     - +0.437, +0.111
     - 66.42 (``workload``)
     - 0.422%, 0.378%
     - 26/30, 17/20; 98.7%, 97.7%
     - 44,884; 68.7%
     - 31.2 min, 25.46 GB
   * - 2.4
     - SIGNOFF OPEN, 28 passed, open drc (TM2.c) and goals (``power_mw``
       63.241 against 57.4, listed)
     - +0.368, +0.114
     - 63.24 (``workload_trim``)
     - 0.486%, 0.456%
     - 26/30, 18/20; 98.7%, 97.6%
     - 41,574; 68.6%
     - 30.6 min, 23.72 GB
   * - 3.1
     - SIGNOFF OPEN, 28 passed, open drc (TM2.c)
     - +0.852, +0.130
     - 40.20 (``workload``)
     - 0.320%, 0.307%
     - 26/30, 17/20; 98.7%, 97.8%
     - 24,739; 68.4%
     - 21.5 min, 13.77 GB

The record check passes in each run against the figures committed from the
main build. Sign-off's lock check does not apply in a clone without the
specification's locked limits beside it.

.. code-block:: text

   release 1.2: SIGNOFF OPEN spot_engine_130 (not signed off): 29 passed; open: drc; not applicable: lock, rebuilt, levels, faults; sign-off exit 0; peak 25.46 GB, 31.2 min
   release 2.4: SIGNOFF OPEN spot_engine_150t (not signed off): 28 passed; open: drc, goals; not applicable: lock, rebuilt, levels, faults; sign-off exit 0; peak 23.72 GB, 30.6 min
   release 3.1: SIGNOFF OPEN spot_engine_b4 (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults; sign-off exit 0; peak 13.77 GB, 21.5 min

Own checks: release 1.2 11 of 11, release 2.4 18 of 18, release 3.1 17 of
17, every one passing. Release 2.4's ``g150t-own-fill-timing``, listed
since run r23, reads +0.204 ns with the GDS fill (+0.265 ns without it).
Both clones pass ``check-release-1.0``, ``-2.0``, ``-2.1``, ``-1.2``,
``-2.4`` and ``-3.1``. The first clone ended ``make signoff`` with exit 2 in
113 minutes, on release 3.1's stopped run and checks alone; the second
exited 0 in 53 minutes.

.. list-table::
   :header-rows: 1

   * - own figure
     - 1.2
     - 2.4
     - 3.1
   * - setup, hold with the GDS fill (ns)
     - +0.551, +0.120
     - +0.204, +0.119
     - +0.994, +0.097
   * - idle standard-cell power
     - 4.2%
     - 5.7%
     - 5.3%
   * - decap of the rows
     - 5.43%
     - 5.50%
     - 5.50%
   * - spare groups, squares of logic
     - 218, 195
     - 218, 192
     - 125, 111
   * - scan chains, longest
     - 16, 840
     - 16, 840
     - 8, 647
   * - BIST in netlist simulation
     - 15,422 cycles
     - 15,422 cycles, 24 of 24 faults
     - 15,422 cycles, 16 of 16 faults

CI
--

A clean clone of commit 8e26e8a, ``env -u HOME HOME= .ci/run``, passed 47
of 47 steps in 50 minutes (22:48 to 23:38 UTC), beside the two sign-off
clones. A clean clone of bf2d2a2, which adds only this record, the
documents and the pictures, passed 47 of 47 in 33 minutes (23:49 to 00:22
UTC).

Not run
-------

Release runs (``--release``) and chip-level timing with the views.
``strip_error_clear`` takes the clear as effective when its BVALID rises,
so a line taken less than a core cycle after that edge counts as after
the clear; the interface document states no such bound for STATUS.
