Run r12: the four-beam derivative, trial and closure
===================================================

Run r12 took the derivative's RTL (release 2.0's source with the four patches
of ``b4/rtl``) from its first synthesis through a trial placement to a routed
layout that passes sign-off's layout and timing checks, one cause at a time.
Every layout ran the whole flow with ``THREADS=8`` in three to four and a half
minutes, and each step was judged on the routed design with sign-off's
layout and timing checks (version 1.6d, about three minutes) as well as at
placement. Class slack comes from ``make b4-endpoint-classes``, at the slow
corner in func; band figures from ``make b4-bands``.

First synthesis and the RTL freeze
----------------------------------

``make b4-synth``: 22,516 standard cells (21,702 without buffers and ties,
against the plan's estimate of 25,000 and the limit of 50,000), 4,309 flops,
0.378 mm2 of cell area and 16 SRAMs of 1.474 mm2. Counted with each flop as
its scan twin, the cells are 0.465 mm2, so 62% gives a core of 3.14 mm2 in a
4:3 die of 2,081.76 x 1,561.14 um (3.25 mm2, 61.7% at the freeze), which was
frozen in ``b4/flow/settings/floorplan.tcl``. The scan stitch made seven core
chains of at most 593 flops and the strip domain's chain of 164, eight in
all, under the 850 of the design.

Reading the RTL at four beams
-----------------------------

Each place of release 2.0's RTL that could assume eight beams was read at
BEAMS = 4, apart from the bench:

.. list-table::
   :header-rows: 1

   * - place
     - at four beams
   * - ``out_format``: lanes
     - eight lanes, four tied low: the ports now follow the beam count
       (patch 20_beam_ports)
   * - ``strip_fill`` and the top: beam tag
     - compared as 3 bits: now as wide as the beam count needs (patch
       20_beam_ports)
   * - ``sweep_seq``: line step
     - 9 - BEAMS after the last beam, 5 at four beams: now 1 at every start
       (patch 10_line_step, review D2)
   * - ``sweep_seq``: stagger and sweep end
     - starts at 4 b + 2 in a 5-bit count (14 at most), and the sweep ends on
       the last beam's busy (``busy[BEAMS - 1]``): correct as written
   * - residue hand-off
     - the residue store takes ``res_out[BEAMS - 1]`` and beam 0 reads it;
       links join beams 1 to 3: correct as written
   * - ``mbist``: groups and fail bits
     - group 0 holds the strips of beams 0 to 3, group 1 (beams 4 to 7) is
       empty, group 2 the residue and mesh stores; fail bits 8 to 15 are set
       only with their beam's enable, so they stay 0: correct as written,
       15,422 cycles a run
   * - ``mesh_store``: request slots
     - eight slots, four tied off in the top: correct as written
   * - ``beam``: index
     - used by an assertion alone (index below 8): correct as written
   * - ``reg_file``: fields
     - BIST_FAIL 24 bits, STATUS and SWEEP_COUNT unchanged; a BEAM_COUNT
       register added (patch 30_beam_count)
   * - top: scan chains and name
     - 8 chains and the module ``spot_engine_b4`` (patch 40_top)

Trial placement
---------------

The floorplan of the plan, with the stack as planned (beam rows of 55 um
channels, a 55 um residue channel, the mesh SRAMs in one row along the south
edge) and each lane's pins on its quarter of the east edge. At the placement
stage, before any timing repair:

.. code-block:: text

   band  y_um              density    beam_cells_mm2 beam_centre_y  read_slack   residue_slack
   0     1163-1546         25.0%      0.0525         1188.5         +4.188       +6.434
   1     781-1163          46.0%      0.0535         1006.7         +4.864       +4.194
   2     398-781           47.5%      0.0536         789.0          +4.342       +4.222
   3     15-398            19.4%      0.0536         520.2          +4.209       +4.212
   east zone: 34.5% placed density

Each beam's cells cover 0.053 mm2, less than the 0.078 mm2 the review
assumed, and no band is over half full, so review D1's fix holds: the bands
share the full height, and the strip read (read registers to the beam) and
residue link of bands 2 and 3 have more than 4 ns to spare. The slowest
classes were the mesh column terms at -0.351 ns and the bit window at
-0.164 ns, which the tree's repair closed (+0.449 and +0.681 ns after it in
the final flow). Global routing finished without overflow; it runs without
``-allow_congestion``, which accepts no route that ends with overflow.

Closure
-------

.. list-table::
   :header-rows: 1

   * - step
     - cause found
     - fix
     - sign-off after it
   * - first routed layout
     - setup -7.702 ns, 36 pins over the slew limit (up to 6.0 ns): the
       residue store's read mux drove buffers that the repairs after routing
       had legalized up to 600 um away, because the 55 um residue channel
       holds both rows' 256 read registers beside the DOUT pins
     - residue channel 85 um, from the 167 um of free height below the stack
     - setup +0.922 ns, 3 pins over the slew limit
   * - tie tree
     - a 1.72 ns edge on an inverter pair that reached across the residue
       rows: repair had grown the tie cell of the core reset controller's
       flops into a buffer tree, whose nets carry no arrival, so no later
       repair saw their slew
     - each tie load gets its own tie beside it (``b4/flow/place_start.tcl``)
     - 2 pins over (0.83 and 0.76 ns), on test-mode nets
   * - dead scan buffers
     - structure: eight nets with drivers that can fight, ``scan_out[0]`` to
       ``[7]``: the netlist drives each scan output through a buffer of a
       constant, and the stitched chains left those buffers driving nothing
     - buffers that drive nothing are removed before placement, with their
       tie cells
     - structure 7 of 7
   * - slew at sign-off
     - the flow's repairs read wires on the platform's extraction rules,
       which put the far end of a 1 mm test-mode net at 0.44 ns where
       sign-off reads 0.83 ns
     - an electrical repair stage on the routed layout, with wires
       extracted as sign-off extracts them (kit rules, technology LEF via
       resistances, corner scale), in up to three passes, each routing only
       the nets it touched (``flow/electrical_eco.tcl``, ``ELECTRICAL_ECO =
       1``); the views share the same extraction procedure
     - electrical 28 of 28, setup +0.824 ns, hold +0.114 ns
   * - spare groups
     - seven squares without a group: where a square's edge cut a beam
       channel just below an SRAM row, the square held only read registers
       and a row that straddles its edge, and no room for a group
     - the stack one row higher (top margin 16.22 um); checked at the spares
       stage for margins of 12.44 to 31.34 um
     - spares met; layout and timing checks 15 of 15, setup +0.731 ns, hold
       +0.124 ns

The first electrical repair stage tried a 45% slew margin and a 600 um wire
limit on the platform's extraction; it added 400 buffers and took setup to
-0.47 ns in the flow, and its later passes found more pins over the limit
than they fixed, so it was replaced by the extraction above at the flow's
usual 25% margin. The last layout's three passes found 0, 2 and 2 pins over
a limit on their own extraction, and sign-off's electrical check found none.

The first whole sign-off of the derivative (on the layout before the last
two steps) passed 27 checks and failed three: drc on TM2.c alone (listed as
a ``tool:`` item, as for every release), record (no row yet), and mutants
with 25 of 30 over all modules (26 needed; control logic 18 of 20, passed).
The bench's answer to the five survivors is in run r13.

Releases 1.0, 1.1 and 2.0 were rebuilt after every change to the shared flow
(the floorplan's beam count and settings, the stage hooks' folders, the
views' extraction procedure, the electrical stage's switch) and equal their
manifests of runs r06, r08 and r11 (``check-release-1.0``, ``-1.1``,
``-2.0``).
