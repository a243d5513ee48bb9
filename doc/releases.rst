Releases
========

The spot engine is released as one flat block in several parts with the
function of the specification. Each part has its own sign-off level,
configuration and build folder, and each is made from an earlier part's
source or final database.

.. list-table::
   :header-rows: 1

   * - release
     - sign-off level
     - made from
     - configuration
     - build folder
   * - 1.0
     - ``spot_engine``
     - the frozen RTL of run r05
     - ``signoff/spot_engine.toml``
     - ``build/flow``
   * - 1.1
     - ``spot_engine_eco``
     - release 1.0's final database, metal-only ECO
     - ``signoff/spot_engine_eco.toml``
     - ``build/eco``
   * - 2.0
     - ``spot_engine_150``
     - release 1.1's patched source
     - ``signoff/spot_engine_150.toml``
     - ``build/g150``
   * - 3.0
     - ``spot_engine_b4``
     - release 2.0's RTL and release 1.1's bench
     - ``signoff/spot_engine_b4.toml``
     - ``build/b4``
   * - 2.1
     - ``spot_engine_150lp``
     - release 2.0's RTL, synthesis with clock gates
     - ``signoff/spot_engine_150lp.toml``
     - ``build/g150lp``
   * - 2.2
     - ``spot_engine_trim``
     - release 2.1's final routed database, functional ECO
     - ``signoff/spot_engine_trim.toml``
     - ``build/trim``
   * - 2.3
     - ``spot_engine_150t``
     - release 2.2's source with a power patch, built from RTL
     - ``signoff/spot_engine_150t.toml`` (at commit 04b07e8)
     - ``build/g150t`` (at commit 04b07e8)
   * - 1.2
     - ``spot_engine_130``
     - release 1.1's source with the RTL repair, built from RTL
     - ``signoff/spot_engine_130.toml``
     - ``build/g130``
   * - 2.4
     - ``spot_engine_150t``
     - release 2.3's source with the RTL repair
     - ``signoff/spot_engine_150t.toml``
     - ``build/g150t``
   * - 3.1
     - ``spot_engine_b4``
     - release 3.0's source with the RTL repair
     - ``signoff/spot_engine_b4.toml``
     - ``build/b4``

No release is signed off. Releases 1.2, 2.4 and 3.1 are the current
parts; in their whole runs (run r24) releases 1.2 and 3.1 end SIGNOFF OPEN
on TM2.c alone, and release 2.4 SIGNOFF OPEN on TM2.c and its listed power
goal (63.24 mW against 57.4 mW).
The earlier whole runs of releases 2.1, 2.3 and 3.0 ended SIGNOFF OPEN on
DRC rule TM2.c alone, release 1.1's on three listed items and release 2.2's
on TM2.c and its power goal. A release admits nothing open, so each release
run ends SIGNOFF FAIL on its open items alone.

Releases 1.0 to 2.3 and 3.0 came before the RTL repair: their sweeps start
2,096 to 2,126 core cycles apart (run r19), a stream with one beam a line
ahead stops them, and they carry the reset and status faults that the
repair mends (Releases 1.2, 2.4 and 3.1). Releases 1.0, 2.0 and 2.1 are
still rebuilt by every commit and compared with their manifests
(``check-release-1.0``, ``-2.0``, ``-2.1``), because the current parts take
their outline, pins and abstract from them. Releases 1.1, 2.2, 2.3 and 3.0,
and the ECOs that made releases 1.1 and 2.2 and release 2.3's fill ECO,
are rebuilt at commit 04b07e8, where ``check-release-1.1``, ``-2.2``,
``-2.3`` and ``-3.0`` compare them with their manifests. Building, the make
targets and the sign-off runs are described in Build and test.

Release 1.0
-----------

Release 1.0 is the block at 130 MHz with eight beams and 24 SRAM macros.
Tag ``v1.0`` (annotated) marks commit d462452, the build that run r06
judged. It contains:

* the frozen RTL of run r05 (BEAMS = 8, 24 SRAMs), its bench and model,
  constraints for the func, bist and shift modes, and the flow from
  synthesis to the filled GDS;
* the hand-off views that ``make views`` writes from the database that
  sign-off judges: filled GDS, LEF abstract, Liberty and SPEF for the slow,
  typical and fast corners (each Liberty written in a session of its own,
  without a driving cell), the final netlist, an SDC per mode and the spare
  groups, listed with size and SHA-256 by ``make release-manifest``;
* the integration notes (Integration notes) with supply taps, TopMetal2
  density for the chip, clocks and resets, port budgets, test and BIST,
  spares and the timing-model table;
* the sign-off record of run r06 (its run record and ``runs/signoff.csv``).

Run r07 rebuilt main from a fresh clone with the sign-off command's version
1.6d and tried the open TM2.c item again: the same verdicts, the same
figures, and all 13 views byte for byte equal to those of r06.

Size and hierarchy
~~~~~~~~~~~~~~~~~~

The beam count is 8, the most the specification accepts and the nearest to
the planned size. The block came out at about 39,000 logic cells against the
105,000 that the plan estimated, because the beam datapath needs about 4,000
cells where the plan allowed 9,000. The dither precompute shares one carry
mask for its eight outcomes, and the bit window is two 64-bit slots with a
128-to-1 selection per pixel. No logic was added to reach a size.

The block is one flat level, so flat timing across a hierarchy has nothing
to join. Sign-off's timing of the flat layout is the block's timing.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the netlist of run r05: 40,402 standard cells (38,872
without buffers and ties) with 0.658 mm2 of cell area at synthesis, 7,226
flops, and 24 SRAM macros of 2.244 mm2. At 62% utilization that gives a core
of 2,569.92 x 1,920.24 um inside a 4:3 die of 2,600.64 x 1,950.48 um
(5.07 mm2), which the flow holds fixed (``flow/settings/floorplan.tcl``) and
the specification's limits hold as a goal. From there on an RTL change needs
a reason from a report, a review or a failing test. None was made after r05.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/spot_engine.toml`` includes the locked limits
``signoff/spot_engine.limits.toml``. ``make signoff-1.0`` runs the whole
sign-off, then the own checks below, ``release-manifest`` and
``timing-model-table``.

.. list-table::
   :header-rows: 1

   * - own check
     - what it judges
   * - ``check_floorplan``, ``check-abstract-bad``
     - outline, pins and abstract of the placed design, nothing drawn on
       TopMetal2, and the check's failure on an abstract with one pixel pin
       moved to the west edge
   * - ``layout-checks``
     - utilization at freeze, decap, spare groups, clock insertion and skew
   * - ``check-idle-power``
     - idle standard-cell power against peak
   * - ``fill-timing``
     - timing with the GDS fill added to the database
   * - ``scan-shift``, ``four-state``, ``bist-netlist``
     - netlist simulations of the scan chains, the power-up and BIST
   * - ``equiv``
     - the final netlist against the RTL
   * - ``check-bist-clock-1.0``
     - the BIST read launched by B_BIST_CLK, from sign-off's parasitics

Open item TM2.c
~~~~~~~~~~~~~~~

``spot_engine:drc:rule/TM2.c`` is a ``tool:`` item of ``signoff/pending``.
The sign-off command runs the kit's global TopMetal2 density rule (at least
25% over the die) on a block whose locked limits stop its supply at
TopMetal1 and leave TopMetal2 to the chip, and it has no means to leave a
layer to the chip. The block's TopMetal2 density is 0%, and every other
density rule of the same run passes on every layer the block draws. The
integration notes (Integration notes, Supply) give the TopMetal2 density
that the chip must bring over the block. The own check that stands in is
the block's part of the rule: the floorplan check (``make
check_floorplan``, in CI) fails if the placed design or the abstract draws
anything on TopMetal2, so the layer is left whole to the chip. The density
itself can only be judged with the chip's TopMetal2 in place.

Release 1.1 (``spot_engine_eco:drc:rule/TM2.c``), release 2.0
(``spot_engine_150:drc:rule/TM2.c``), release 2.1
(``spot_engine_150lp:drc:rule/TM2.c``) and release 3.0
(``spot_engine_b4:drc:rule/TM2.c``) have the same item, with every other
density rule passing. It was tried again with version 1.6d on release 2.0
in runs r10 and r11, on release 3.0 in runs r12, r13 and r15 and on release
2.1 in runs r14 and r15, with the same result.

Weaknesses
~~~~~~~~~~

No check flags these.

* The Activ and metal fill is added to the GDS alone, so sign-off's
  extraction and the hand-off SPEF do not see its coupling to signal wires.
  The project's ``fill-timing`` check adds the GDS fill to the database and
  times it again: wire capacitance rises 2.34%, setup slack falls by at most
  0.057 ns in func and BIST (0.141 ns in shift, of 10.45 ns) and hold by at
  most 0.033 ns, and every mode and corner still meets. Its extraction reads
  less than sign-off's, so it gives the change that fill makes, not
  sign-off's absolute slack. Sign-off's hold margin (0.098 ns) covers the
  largest change.
* The requirements define the peak load with the steepest mesh, but that is
  not the mesh of highest power. A less steep mesh drew 30% more in the same
  window (75.63 against 58.37 mW on the layout of run r05), with a drop of
  0.670% at 1.25 times that power, still within the limit (Verification,
  Peak workload).
* The Liberty views' clock-to-output arcs leave out the 5% derates that
  their setup and hold arcs include, so the chip must apply its own derates
  to the block (Integration notes, Timing models).
* Four mutants survive the bench. Each was shown to change nothing that the
  specification fixes at the ports (Verification, Mutants).
* Sign-off's RTL check rests 181 of 28,654 compare points on random runs
  (the mesh interpolator's multiply-add). The project's equivalence check
  proves the final netlist in full.
* In the BIST mode of releases 1.0 and 1.1 the strip SRAMs' reads are
  launched by B_BIST_CLK from the mbist tree, which sign-off does not time
  (review finding S1 of the 150 MHz grade). Measured from sign-off's
  parasitics, that clock arrives 0.086 ns before to 0.183 ns after B_CLK at
  the slow corner, and the worst BIST read keeps +0.610 ns net of the
  difference, +0.489 ns with the common-path credit that the launch on
  another tree loses (own checks ``check-bist-clock-1.0`` and ``-1.1``, run
  r09). Release 2.0 puts the BIST clocks on B_CLK's net.

Release 1.1
-----------

SWEEP_COUNT wraps after 65,536 sweeps, at least 1.03 s of printing, so
software that polls it less often cannot tell that it wrapped. Release 1.1
adds the sticky status bit COUNT_WRAP (STATUS bit 9, Spot engine interface,
Registers) as a metal-only ECO, judged in run r08 (commit 452ed21). The base
layers are release 1.0's, so the change is made with the spare cells that
the floorplan placed for it.

.. image:: eco_count_wrap.png
   :alt: the ECO's routes (Metal1 blue, Metal2 red, Metal3 green), the
         SWEEP_COUNT registers (orange) and the spare cells taken (black)

Build
~~~~~

* ``rtl/``, the constraints and the flow scripts are as in release 1.0, and
  ``make views`` still builds release 1.0's views byte for byte (own check
  ``check-release-1.0``, against the manifest of run r06 in
  ``eco/release_1_0_manifest.txt``).
* The RTL change and the bench's new checks are patches in
  ``eco/count_wrap/``, which ``make eco-source`` applies to a copy in
  ``build/eco/src/``.
* The ECO (``make eco-layout``, scripts in ``eco/count_wrap/``) runs on
  release 1.0's final database. It finds the nets to tap by their simulated
  function, takes 16 spare cells (8 NAND2, 4 NOR2, an inverter, two
  multiplexers and a flop) nearest to the cells that drive their inputs,
  unties them, routes the 41 changed nets on Metal1 to Metal3 with every
  other net held as fixed special wiring, and fills Metal1 to Metal3 again.
* The flag flop sits on the register clock's leaf and reset beside the
  SWEEP_COUNT registers and joins scan chain 1 through a spare multiplexer
  (468 flops).
* ``make eco-views`` writes the views of release 1.1 under
  ``build/eco/flow/views/``, and the integration notes (Integration notes,
  Release 1.1) say what changed for the chip. The abstract is release 1.0's
  but for the order of the supply pin blocks.

``make build-1.1`` runs release 1.0's flow, the patched source, its
synthesis (the reference for equivalence), the ECO and the views, one step
at a time.

Configuration
~~~~~~~~~~~~~

``signoff/spot_engine_eco.toml`` includes the same locked limits and judges
the ECO's database against release 1.0's with a ``[frozen]`` table (ports,
pins, pin order, outline, placement, base layers, clock tree but the new
flop, and every layer from Via3 up) and goals of no cell added, removed or
moved. Its goal on rerouted nets allows the plan's 41 nets. Run r08's whole
run, made at commit 452ed21, named only two open items, because the goal
then allowed 42 nets, the length of the plan's file with its header line.
Since commit d04473e it allows 41, which sign-off's frozen check counts as
42, and ``spot_engine_eco:goals:nets_rerouted`` is a ``tool:`` item of
``signoff/pending``. The two releases' DEFs differ in exactly the plan's 41
nets, and so do the frozen check's own start and final netlists. The own
check that stands in is ``make eco-nets``, which compares the two DEFs with
the plan and fails on a plan with a net left out. The release run of r08
failed on the same three items as the whole runs since (mutants, drc
TM2.c, goals nets rerouted).

Own checks
~~~~~~~~~~

``make eco-own-checks`` runs ``check-release-1.0``, ``check-release-1.1``,
``check-bist-clock-1.1``, ``eco-abstract``, ``eco-masks`` and
``eco-masks-bad`` (the mask comparison and its failure with Metal2 held),
``eco-floorplan``, ``check-abstract-bad``, ``eco-nets`` (the changed nets
against the plan), ``eco-layout-checks``, ``eco-fill-timing``,
``eco-scan-shift``, ``eco-four-state``, ``eco-bist-netlist``, ``eco-equiv``,
``eco-bench`` and ``eco-bench-routed`` (the patched bench in both simulators
and the count-wrap run on the routed netlist), ``eco-idle-power`` and
``eco-flag-mutants``.

The mutant draw of sign-off holds every module but the patched register file
and the top as release 1.0 left them, and caught 22 of 30, under the bar of
26 (control 17 of 20, over its bar), which is the open item
``spot_engine_eco:mutants:all``. Release 2.0's draw over all modules caught
28 of 30. The bench gained checks that took it
from 18 to 22. Each of the eight survivors was shown to change nothing that
the ports can show within the bench's limits (reasons in ``signoff/pending``
and in the record of run r08). Run r09 drew the same mutants with four times
the proof time and got the same verdicts, so no proof had ended undecided.
The bench is locked, so no test can be added. The count-wrap logic has its
own mutant check, ``make eco-flag-mutants``, which catches 12 of 12, because
sign-off's mutants run a flattened design in which the bench cannot preload
SWEEP_COUNT.

Checks not run again for release 1.1, with the reason:

* Utilization at RTL freeze is release 1.0's, because the ECO adds no cell.
* Sign-off's ``record`` check compares release 1.1's figures with the rows
  that run r08 wrote for it. Release 1.0's rows are unchanged.

Weaknesses
~~~~~~~~~~

* The count-wrap run preloads SWEEP_COUNT by forcing the counter's register
  (or its flops' D pins in a netlist) for one register edge, so the run does
  not cover a wrap reached by 65,536 real sweeps. Every increment on either
  side of the wrap is real.
* The ECO took each spare nearest to the cells that drive its inputs, not
  the spares nearest to the SWEEP_COUNT registers as first planned, because
  the taps are weak gates (a nor4_1, a nor2_1) whose slew broke the 0.75 ns
  limit by up to 2 ns on the longer wires of the first choice. The worst
  slew on the ECO's nets is now 0.710 ns at the slow corner, 0.04 ns inside
  the limit.
* Hold at the slow corner fell by 6 ps in func and BIST (0.331 to 0.325 ns)
  on ``s_axi_rdata[0]``, a path whose cells and nets the ECO does not touch.
  Run r09 traced it to the capture clock, 6.2 ps later through coupling of
  its clock nets to the nets that the ECO routed again. The data path moved
  by 0.1 ps.
* The BIST read launch of release 1.0 (Release 1.0, Weaknesses) holds here
  as well, checked by ``check-bist-clock-1.1``.

Release 2.0
-----------

Heads with a faster polygon need the engine at 150 MHz, where a sweep of
2,048 cycles takes 13.65 us. Release 2.0 is that grade, sign-off level
``spot_engine_150`` with its own locked limits, as a drop-in for release
1.1, judged in run r11 (commit 41645d3).

.. image:: congestion_150.png
   :alt: wire demand of the 150 MHz grade at global routing

Build
~~~~~

* Releases 1.0 and 1.1 stay as released. ``make views`` and ``make
  eco-views`` still equal the manifests of runs r06 and r08 (own checks
  ``check-release-1.0`` and ``check-release-1.1``).
* The grade's source is release 1.1's patched RTL, bench and model with four
  RTL patches in ``grade150/rtl/`` (the strip SRAMs' BIST clocks on the beam
  clock, the March compare over two cycles, a BIST data register per SRAM,
  and three times the step held in mesh_interp), and its own design file
  with core_clk at 6.666 ns (``make g150-source``, into
  ``build/g150/src/``).
* The released flow runs with the grade's steps in ``grade150/flow/``: pins
  placed as released, the 768 SRAM read registers placed beside their DOUT
  pins and held before global placement, the core reset's release as a
  placed buffer tree, each SRAM's clock pins scheduled ahead of its read
  registers after the clock tree, and the electrical repair after hold in
  the test modes. ``make build-2.0`` (``g150-views``) builds it, and any
  flow target of the grade runs as ``make g150-TARGET``.
* The integration notes (Integration notes, Release 2.0, the 150 MHz grade)
  say what the chip changes: netlist, GDS, Liberty, SPEF and SDC, core_clk
  at 150 MHz and the register port's master at 75 MHz.

RTL freeze
~~~~~~~~~~

The grade's RTL is frozen at its four patches (``grade150/rtl/``, run r10):
41,223 standard cells (39,706 without buffers and ties) with 0.676 mm2 of
cell area at synthesis, 7,457 flops and the same 24 SRAMs, 62.2% of the
frozen core. Placed timing at the slow corner, with scan flops, clock gates,
derates and uncertainty in, is at least +0.470 ns (7% of the period) after
the clock tree's repair in every path class. Before any timing repair the
bit window's select is at -0.706 ns, which sizing closes. Its targets are
those of the 150 MHz grade in the specification (Spot engine specification,
Speed grades).

Configuration and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints (``grade150/constraints/``) take every crossing
bound from the core clock's period, and ``signoff/spot_engine_150.toml``
holds release 1.1's ports, pins, pin order and outline as frozen. ``make
signoff-2.0`` judges it alone. ``make g150-own-checks`` runs
``check-release-1.0``, ``check-release-1.1``, ``check-bist-clock-1.1``,
``g150-abstract``, ``g150-workload-period``, ``g150-check_floorplan``,
``g150-layout-checks``, ``g150-macro-clocks``, ``g150-fill-timing``,
``g150-scan-shift``, ``g150-four-state``, ``g150-bist-netlist``,
``g150-equiv`` and ``g150-check-idle-power``. ``make less-steep-2.0`` runs
sign-off's power and drop on the less steep mesh of review C2 (83.94 mW,
drop 0.558% VDD).

Weaknesses
~~~~~~~~~~

* The abstract equals release 1.1's block for block except for the pins'
  antenna data, which describe the grade's own wiring behind 355 of the 387
  pins. The chip therefore takes the grade's LEF with the rest of its views,
  as the integration notes (Release 2.0, the 150 MHz grade) list it.
* Placement before timing repair leaves the bit window's select 0.706 ns
  short (25 endpoints), closed by sizing and buffering at the clock tree.
  The routed setup margin is +0.483 ns at the slow corner.
* The worst setup path of release 2.0 is beam 4's bit-window select. One
  ``read_pending`` register fans out to the 128 window bits through 14
  buffers (+0.483 ns, run r11). It is the first path that a faster grade
  must restructure, for example with a copy of the register for each group
  of window bits. Nothing was changed for release 2.0.
* The core clock's insertion at the slow corner is 2.42 to 2.78 ns, up to
  0.15 ns more than release 1.1's. A tree without balancing of the gated
  branches was 0.9 ns shorter on the beams but left 1.2 ns of skew between
  trees (run r10).
* The placement-stage path classes come from the flow's own timer. Only the
  routed figures are sign-off's.

Release 3.0
-----------

Heads with four laser diodes need the engine with four beams. Release 3.0 is
that derivative, sign-off level and top module ``spot_engine_b4``, judged in
run r13 (commit e9c2ade), with its own locked limits (the 130 MHz grade's
clocks, budgets and checklist, and at most 50,000 cells) and its own smaller
outline.

.. image:: congestion_b4.png
   :alt: wire demand of the four-beam derivative at global routing

Build
~~~~~

* Releases 1.0, 1.1 and 2.0 stay as released and still equal their
  manifests.
* The derivative's source is release 2.0's RTL and release 1.1's bench with
  patches in ``b4/rtl/`` (the line count advancing by the beam count, ports
  and the strip beam tag by the beam count, the BEAM_COUNT register, and the
  top ``spot_engine_b4`` with four beams and eight scan chains) and
  ``b4/bench/`` (the beam count as a define of the bench and an argument of
  the model and the case generator), and its own design file (``make
  b4-source``, into ``build/b4/src/``).
* The released flow runs with the grade's steps and the derivative's
  settings (``b4/flow/``). The floorplan takes the beam count from the
  netlist, the mesh SRAMs stand in one row along the south edge, the four
  beam bands share the full height beside the stack with each lane's pins on
  its band, the residue channel is 85 um, each tie load gets its own tie,
  and an electrical repair on the routed layout's wires, extracted as
  sign-off extracts them, ends the flow (``ELECTRICAL_ECO = 1``). ``make
  build-3.0`` (``b4-views``) builds it, and any flow target runs as ``make
  b4-TARGET``.
* The integration notes (Integration notes, Release 3.0, the four-beam
  derivative) give the abstract and pins, supply taps and the TopMetal2
  density the chip must bring, clocks, port budgets, test and BIST, and its
  timing-model table.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at its four patches on release 2.0's source
(``b4/rtl/``, run r12): 22,516 standard cells (21,702 without buffers and
ties, against the plan's 25,000) with 0.378 mm2 of cell area at synthesis,
4,309 flops and 16 SRAMs of 1.474 mm2. Counted with each flop as its scan
twin, the cells take 0.465 mm2, so 62% gives a core of 3.14 mm2 in a 4:3 die
of 2,081.76 x 1,561.14 um (3.25 mm2, 61.7% at the freeze), which
``b4/flow/settings/floorplan.tcl`` holds and the derivative's configuration
holds as a goal on die_area_um2. At the trial placement, before any timing
repair, the slowest classes were the mesh column terms (-0.351 ns) and the
bit window (-0.164 ns). After the clock tree's repair every class is at
least +0.449 ns. Its targets are in the specification (Spot engine
specification, Four-beam derivative).

Configuration and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's constraints (``b4/constraints/``) read the 130 MHz clock
and interface files, with the crossing bound from the clock's period.
``signoff/spot_engine_b4.toml`` holds the outline as a goal. ``make
signoff-3.0`` judges it alone. ``make b4-own-checks`` runs
``check-release-1.0``, ``check-release-1.1``, ``check-release-2.0``,
``b4-cases8`` and ``b4-bench8`` (the patched bench at eight beams on release
2.0's RTL), ``b4-bench``, ``b4-check_floorplan``, ``b4-bands``,
``b4-layout-checks``, ``b4-macro-clocks``, ``b4-fill-timing``,
``b4-scan-shift``, ``b4-four-state``, ``b4-bist-netlist``,
``b4-bist-faults``, ``b4-equiv`` and ``b4-check-idle-power``.

Weaknesses
~~~~~~~~~~

* Four mutants of the derivative's draw survive (26 of 30 caught, the bar).
  Three change no port in any cycle of the twelve runs, and the fourth moves
  ``strip_ready`` by a strip cycle after a resynchronisation, a latency the
  specification does not fix (Verification, Release 3.0, the four-beam
  derivative). The equivalent mutant 3 must be proved for the draw to stay
  at the bar (Release 2.1, Weaknesses).
* The flow's repair stages read wires on the platform's extraction rules,
  which put the far end of a long net at about half the slew that sign-off
  reads (0.44 against 0.83 ns on a 1 mm test-mode net). The derivative's
  last stage repairs on sign-off's extraction in up to three passes, but the
  passes do not converge step by step (0, 2 and 2 pins over a limit in run
  r13's build, none at sign-off), so a later change can leave a pin over,
  which sign-off's electrical check would show. The released parts' repair
  stages read the same rules and passed with their margins.
* The worst setup path runs from ``u_mesh_store.din_high`` to the data pins
  of mesh SRAM 0, through 21 buffers, the hold delay cells that the SRAM's
  hold margin needs among them (+0.731 ns, run r13).
* BIST keeps the eight-beam block's three groups, so the second group, the
  strips of beams 4 to 7, tests no SRAM and a third of the run's 15,422
  cycles tests nothing. The mesh store keeps eight request slots, four of
  them unused.
* The core clock enters midway up the east edge, between the lanes of beams
  1 and 2, where its tree is shortest, so the chip brings its clock to the
  east side rather than to the register port's south edge.

Release 2.1
-----------

Release 2.0 draws 67.55 mW at the peak workload, 81% of it in flops and the
clock tree, because every register enable was a multiplexer in front of a
flop that the clock reaches every cycle. Release 2.1, sign-off level
``spot_engine_150lp``, recovers that power as a drop-in for release 2.0. It
has release 2.0's RTL with 78 register enables turned into clock gates by
synthesis, its clock tree built again and its cells sized down where slack
allowed, in release 2.0's outline and pins. Its own locked limits are the
grade's, plus goals of at most 57.4 mW and at least +0.2 ns of setup slack.
The closure is recorded in run r14, and run r15 judged it (commit a3d743d).

.. image:: congestion_150lp.png
   :alt: wire demand of release 2.1 at global routing

Build
~~~~~

* Release 2.0's RTL, bench, model and cases, unchanged, and its layout
  constraints. Its configuration ``signoff/spot_engine_150lp.toml`` holds
  release 2.0's ports, pins, pin order and outline as frozen.
* Synthesis gates every enable of eight bits or more with
  ``sg13g2_slgcp_1``, except the registers that the peak workload loads in
  every cycle (the dither terms, the interpolated position and the beam's
  cycle count), which the power table by register group showed at a duty of
  1.000. Its constraints (``grade150lp/constraints/synth.sdc``) time the
  reset pins as plain inputs, without which it gates nothing.
* The flow's first hook (``grade150lp/flow/floorplan_end.tcl``) ties each
  new gate's test enable to test_mode and joins the gates of one enable, 78
  in all, and the tree builder puts a tree behind each.
* After routing the flow times on sign-off's extraction rules
  (``signoff_wires``), and its last stage repairs setup to a margin of
  0.3 ns and makes cells with spare slack smaller on those wires
  (``grade150lp/flow/settings/``).
* The SRAM read registers stay ungated (review P1), no register that BIST
  reads is gated on a functional enable (P2), and the goal follows from the
  table by register group (P3).
* ``make build-2.1`` (``g150lp-views``) builds it, and any flow target runs
  as ``make g150lp-TARGET``. The integration notes (Integration notes,
  Release 2.1, the 150 MHz grade with clock gates) say what the chip swaps:
  netlist, GDS, LEF, Liberty, SPEF and SDC.

Release 2.1 has release 2.0's RTL, unchanged, and only its synthesis
differs. It has 37,005 standard cells (36,148 without buffers and ties) with
7,457 flops and 90 clock gates, 62.1% of release 2.0's frozen core
(reported), in release 2.0's outline.

Results
~~~~~~~

Its release run (``signoff run signoff/spot_engine_150lp.toml --release``,
run r15) ended SIGNOFF FAIL on TM2.c alone, with 29 passed and the record 26
of 26. Against release 2.0 it draws 53.20 mW (79%): flops 26.23 against
36.24 mW and the clock tree 14.76 against 19.35 mW, for 90 gates of 0.25 mW
(``make g150lp-power-table``, run r14). Setup slack fell from +0.483 to
+0.344 ns, and the core clock's insertion grew by about 0.5 ns. On the less
steep mesh of review C2 (``make less-steep-2.1``) it draws 69.29 mW with a
drop of 0.473% VDD.

Own checks
~~~~~~~~~~

``make signoff-2.1`` judges it alone, then runs ``g150lp-own-checks``, its
manifest and timing-model table, ``g150lp-power-table`` and
``g150lp-wire-agreement`` (flow and sign-off extraction on one database).
The own checks are ``check-release-1.0``, ``check-release-1.1``,
``check-release-2.0``, ``check-release-3.0``, ``g150lp-gate-test-enable``
(every clock gate's test enable on test_mode, and its failure on the
synthesized netlist), ``g150lp-abstract``, ``g150lp-check_floorplan``,
``g150lp-layout-checks``, ``g150lp-macro-clocks``, ``g150lp-fill-timing``,
``g150lp-scan-shift``, ``g150lp-four-state``, ``g150lp-bist-netlist``,
``g150lp-bist-faults``, ``g150lp-equiv``, ``g150lp-check-idle-power`` and
``g150lp-power-table-bad``. ``check-release-2.1`` compares its views with
the manifest of run r15 (``grade150lp/release_2_1_manifest.txt``).

Weaknesses
~~~~~~~~~~

* Mutant proofs run under a CPU limit of 15 to 21 s each that the sign-off
  command sets, and ``patience`` does not raise it (a run of release 3.0's
  mutant check with patience 10 drew the same limits). Run r14, with one
  other sign-off run beside it, proved release 2.1's equivalent mutant 5
  (the residue store's compare with 2,048, bit 6 inverted) in 0.99 s of the
  prover. In run r15, with three whole runs side by side, every proof of the
  sequential prover ended at that limit with an empty log, mutant 5 counted
  as a survivor, and the draw caught 27 of 30 instead of 28. The check
  passed both times. Release 3.0's same mutant (3) was proved in run r15,
  but that draw stands at the bar (26 of 30), so its verdict rests on that
  proof. ``make signoff-3.0`` runs it alone, and ``make signoff`` now runs
  the whole runs one after another (Build and test, Sign-off runs). The
  configurations carry ``patience = 3``, which
  covers the tools' wall-clock time-outs.
* The core clock's insertion delay grew by about 0.5 ns (2.93 to 3.35 ns at
  the slow corner) and the skew within one tree to 0.421 ns (own limit 0.5),
  because each joined gate has a tree behind it and the free branches are
  balanced to the gated ones. The depth was not cut.
* Sign-off's RTL check rests 136 of 29,346 compare points on random runs
  (the mesh interpolator's multiply-add, as in release 2.0). The project's
  equivalence check proves the final netlist in full.
* The flow's copy of sign-off's extraction reads 5% more wire capacitance
  than sign-off's own extractor on the same rules, so after routing it is
  pessimistic by 0.07 ns on average (run r14). The stages before routing
  still estimate wires with the platform's values.
* Synthesis gave the mesh capture registers (0.66 mW) and the register
  file's fields (0.50 mW) no gates, and no RTL patch was made for them.
* The enable duties, and the registers left ungated because they load in
  every cycle, come from the one peak window of the steepest mesh. On the
  less steep mesh release 2.1 draws 69.29 mW (release 2.0: 83.94 mW).
* The power of the trial was judged on the routed database before repair
  (53.05 mW), because sign-off's power needs routed wires. The placement
  stages were judged by the flow's timing alone.

Release 2.2
-----------

The head's calibration measures, for each laser diode, how far its spots
land early or late along the scan. Release 2.2 adds BEAM_TRIM, a signed
trim of -8 to 7 sixteenths of a pixel for each beam (Specification, Beam
trim; Interface, BEAM_TRIM), to release 2.1 as a functional ECO on release
2.1's final routed database: the netlist had been handed over, so the base
layers change but the layout is not built again. Release 2.1's RTL, scripts
and database stay as released, and ``check-release-2.1`` still finds its
views equal to run r15's manifest.

Build
~~~~~

``make trim-source`` applies ``eco/beam_trim/rtl.patch`` and the bench and
model patches to a copy of release 2.1's source. The RTL patch puts the
trim's logic in five modules that synthesis keeps with the ports of their
text (``beam_trim_field``, ``beam_trim_read``, ``beam_trim_copy``,
``beam_trim_word``, ``beam_trim_load``). Since the trim adds the same
amount to every column of a line, the slopes keep their value, and only the
first window word and the accumulator's start take it. Both are formed by
carry selection behind the column registers, off the multiplier's path,
where an adder on the column value had missed setup by 1.1 ns in the first
trial.

``make trim-synth`` synthesizes the patched RTL with release 2.1's settings
and writes the kept netlist beside the flat one (Tools).
``eco/beam_trim/plan_patch.py`` takes the kept modules' cells from it and
ties each port to what it means in release 2.1's database:

* a port that a register or a port drives takes that register's or port's
  net, by name, and a small cone of gates between them is copied (the write
  valid, two gates). The write data and strobe registers of bits 31 to 16,
  which release 2.1 dropped as unread, come back with their enable cones,
  and the 16 inputs that now have loads get input buffers beside their pins;
* the read's data takes over the D input of each read data register;
* the trimmed first word and accumulator start take over those loads of the
  column registers that lead to the bit window, its gates and the
  accumulator. Where an inverter of release 2.1 serves both, the trimmed
  loads get an inverter of their own;
* clocks, resets and test enables are designed by the layout step.

The layout stages (``make trim-final``, build/trim/flow) insert the patch
into release 2.1's final database, place each new cell at the mean place of
its neighbours in the sites that fill cells held, with every other cell
locked, and route the changed nets again on the routed database
(``insert.tcl``). BEAM_TRIM's byte gates hang one level above the register
clock's leaves and drive their registers through a leaf buffer each; each
beam's copies take leaves of that beam's clock that no synthesis gate sits
before, or a new leaf buffer; new registers take the reset nets of their
neighbours up to the fanout limit, or a new reset buffer; new flops join
the scan chain of their nearest old flop, before the next scan input.
Timing and electrical repair of the new cells follows on sign-off's wires,
one session a mode (``repair.tcl``), then fill (``finish.tcl``).
``make trim-views`` writes the views from the final database.

Configuration
~~~~~~~~~~~~~

``signoff/spot_engine_trim.toml`` includes release 2.1's locked limits
unchanged, uses release 2.1's layout constraints with the trim's two-cycle
paths (``eco/beam_trim/constraints``), and freezes against release 2.1's
final DEF the ports, pins, pin order, outline and placement (macros among
the cells) and the clock tree, with the trim's registers, its byte gates,
the re-added write registers and the new leaf buffers as the tree's only
additions. Its goals are the trial's: 1,063 cells added, none moved, and
1,718 nets routed again as sign-off counts them (the ECO's list of 1,435
and 283 nets that the router routed again around them). The power run is
``workload_trim``.

Own checks
~~~~~~~~~~

``make trim-own-checks`` runs the checks of releases 1.0 to 3.0 rebuilding
to their manifests, the cases, bench and bench on release 2.1's RTL
(Verification, Release 2.2), the layout checks (``trim-abstract``,
``trim-layout-checks``, ``trim-clock-leaves``, ``trim-chains``,
``trim-fill-timing``, ``trim-gate-test-enable``, ``trim-nets``,
``trim-path-classes``) and the netlist checks (``trim-scan-shift``,
``trim-four-state``, ``trim-bist-netlist``, ``trim-bist-faults``,
``trim-equiv``, ``trim-idle-power``, ``trim-mutants``), each with its
failure on a bad input. ``doc/eco_trim.png`` shows the new cells and the
routed nets over release 2.1's layout (``make doc/eco_trim.png``).

.. image:: eco_trim.png
   :alt: release 2.2's new cells and routed nets over release 2.1's layout

Weaknesses
~~~~~~~~~~

* The register clock's skew is 0.526 ns at the slow corner (own limit
  0.5 ns, ``trim-layout-checks`` fails): BEAM_TRIM's registers sit behind a
  byte gate and its leaf buffer, one level above the leaves, and still
  arrive about half a nanosecond after the tree's earliest register.
  Sign-off's clock and timing checks pass.
* The power goal is open: 65.52 mW on the workload with mixed trims, 53.58
  mW on release 2.1's workload (sign-off pending row).
* The router routed 283 neighbouring nets again, with their pins unchanged,
  beyond the ECO's own list.
* The copies of beams 2, 3 and 6 and the re-added write registers take new
  leaf buffers, since no leaf near them had room.

Release 2.3
-----------

Release 2.3, sign-off level ``spot_engine_150t``, is release 2.2's
function at 150 MHz built again from RTL as a whole, pin for pin with
release 2.2, with the power that the beam trim added taken back where the
data moves. The chip swaps its netlist, GDS, LEF, Liberty, SPEF and SDC
views for release 2.2's (Integration, Release 2.3). Releases 2.1 and 2.2
and their scripts stay as released.

Where release 2.2's power went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 draws 53.58 mW on ``workload`` (trims 0) and 65.52 mW on
``workload_trim``, the same steepest mesh and toggling bitmaps with
peak_trim's trims. Sign-off's power of each instance and its activity,
grouped by register and beam (``scripts/group_activity.py``,
``make measure-2.2``), puts the rise in the dither: the 128 precomputed
residue choices of each beam change 31 to 88 bits a cycle on beams 0 to 6
(0.2 at trims 0) and draw 11.36 mW against 5.27 mW, and the loop residue,
the above register and the residue link each change 6 to 9 of their 16
bits a cycle.

The model shows why (``scripts/residue_trace.py``). At trims 0 every pixel
of the steepest mesh lies at fraction 255, the code clamps at 15 and every
residue stays at +7. A trim moves the fraction by 16 t/256 (239 at t = -1),
the pixel value falls inside code 15, and the residue runs through -8 to +7
along the line while the code stays 15. The residue feeds the next pixel,
the line below and, through the residue store, beam 0 of the next sweep,
so it moves on every beam whose trim or whose line above moves, while the
pixel bus changes 0.08 of its 20 bits a cycle on most beams. The random
active workload moves the same registers on every beam (74.32 mW on
release 2.2).

Power patch
~~~~~~~~~~~

``grade150t/rtl/power.patch`` goes on release 2.2's source after the trim's
patches (``make g150t-source``, into ``build/g150t/src/``):

* Bit 0 of a residue never selects the next choice, so the 32 stored bit-0
  choices of each beam go, and bit 0 is formed after the selection from the
  base's low bit, or 1 where the code clamps.
* Each pixel keeps its 5-bit high term in place of both codes and both
  clamp flags; the two codes follow from it while the residue chain
  settles, off the loop's path. The precompute holds 152 flops a beam in
  place of 192.
* The strip SRAMs' read captures load only at the edge after a read or in
  BIST (``HOLD_READ``), behind gates from synthesis, since the macro changes
  DOUT only at a reading edge. Assertion ``strip_capture_held`` in the top
  level names the cycles in which they must not load.
* The mesh captures, which synthesis leaves ungated behind their two-cycle
  exception, get a gate of their own in the RTL with test_mode as its test
  enable (assertion ``capture_gated``).
* The residue store decodes the half word that ``res_in`` takes a cycle
  ahead, from the next position, so only an and-or of the read data lies
  in front of ``res_in``. This is a timing change: that path crosses the
  56 um channel between the residue store's SRAM rows.

The residue store's read captures were held the same way in the first
trials, and every layout with their gates or their hold multiplexers in
that channel missed setup there after the repairs (worst -10.1 ns, by
buffer chains led out of the channel), so they load in every cycle as in
release 2.2. The trim adders were not candidates (review L3).

Build and configuration
~~~~~~~~~~~~~~~~~~~~~~~

``make g150t-final`` runs releases 2.0's and 2.1's flow steps on the
patched RTL with release 2.1's synthesis constraints and clock gate
settings, in ``build/g150t/flow``. Its layout constraints are release
2.0's with the trim's two-cycle paths from the copies
(``grade150t/constraints``); synthesis keeps single-cycle trim paths,
because an exception on the window's enable stops synthesis from gating
the 1,088 window and strip address flops. Its flow steps and settings are
its own copies in ``grade150t/flow`` (review L4). ``make g150t-views``
writes the views.

``signoff/spot_engine_150t.toml`` includes release 2.1's locked limits
unchanged, judges power on ``workload_trim`` (``-D workload=test=NAME``
measures another run), and freezes the ports, pins, pin order and outline
against release 2.2's final DEF.

Own checks
~~~~~~~~~~

``make g150t-own-checks`` runs the checks of releases 1.0 to 3.0 rebuilding
to their manifests, release 2.2's bench in both simulators on the new RTL
with ``workload_active`` (``g150t-bench``), the power patch's mutants
(``g150t-power-mutants``), the gates' test enables, the abstract against
release 2.2's, the floorplan, the layout checks with the register clock
skew, timing with the fill at +0.2 ns (``g150t-own-fill-timing``), the
chains, four-state, BIST and its faults, equivalence, idle power, the path
classes of the new gates and changed groups (``g150t-path-classes``) and
the power recovery against release 2.2 on four workloads
(``g150t-power-recovery``), each failing on a bad input.

Results and weaknesses
~~~~~~~~~~~~~~~~~~~~~~

Run r17 judged release 2.3 with its whole run on the main build: SIGNOFF
OPEN, 29 passed, open DRC TM2.c alone; 56.51 mW on ``workload_trim``
(release 2.2: 65.52 mW), setup +0.319 ns, hold +0.094 ns, register clock
skew 0.090 ns, 46.47, 61.87 and 65.75 mW on ``workload``, the less steep
mesh and the active workload. The picture is ``doc/layout_150t.png``
(``make doc/layout_150t.png``). Run r18 judged it again from a fresh clone
of a412065: ``make signoff`` to its end (188 minutes, exit 2 on the listed
fill-timing check alone, every release equal to its manifest), then the
release run alone; release 2.3's figures equal run r17's.

* Setup slack with the GDS fill is +0.136 ns on the flow's copy of the
  extraction (+0.2325 ns without the fill), under the own target of +0.2
  ns; ``g150t-own-fill-timing`` fails and is listed. Sign-off's own setup
  slack, without the fill, is +0.319 ns. The one end under the target is
  ``scan_out[6]`` in the functional mode, whose path runs through four
  inverters of drive 1 on a long route; sign-off's extraction gives it
  +0.663 ns. The fill ECO (``grade150t/fill_eco/``, ``make
  g150t-fill-eco``) repairs setup on a copy of the final database with the
  filled GDS's fill boxes read in, routes the changed nets again and fills
  again: 18 cells upsized, +0.2475 ns with the fill, hold unchanged; sign-off's
  layout, timing, DRC and LVS checks on it pass but TM2.c, with setup
  +0.388 ns (run r18). It is not in the released views; folding it in needs the stage in
  the release's flow, a whole run, a new manifest and a fresh-clone record.
* The layout tool's repair warns that switching neighbours could flip 21
  reset nets by up to 0.71 of the supply. Sign-off judges no crosstalk
  noise, and no own check measures it (run r18).
* The residue store's read captures still load in every cycle (1.30 mW):
  every trial that held them missed setup in the channel between its SRAM
  rows.
* Sign-off's mutants left survivor 19, the mesh capture's reset, which no
  port can show because the capture loads before its first use.
* The dither's residue chain still moves 6 to 9 bits a cycle on trimmed
  beams; the precomputed choices are fewer, not quieter per bit, because
  the loop has no slack for a select built from the base alone.
* Mutants: 28 of 30 in run r17's whole run, 27 of 30 in its release run
  and in run r18's whole run (survivor 5, the residue store's read bound).
* Not run: chip-level timing with the views.


Releases 1.2, 2.4 and 3.1
-------------------------

Releases 1.2, 2.4 and 3.1 carry one repair of the RTL that every earlier
part shares, laid out from RTL for each part and judged in run r24. The
repair is one patch on each part's source, applied last:
``grade130/rtl/repair.patch`` on release 1.1's source,
``grade150t/rtl/repair.patch`` after release 2.3's power patch, and
``b4/rtl/50_repair.patch`` after the derivative's patches. The base RTL
(``rtl/``) stays unrepaired, so that releases 1.0, 2.0 and 2.1 still build
byte for byte. The specification and the interface document state the
repaired behaviour.

.. list-table::
   :header-rows: 1

   * - fault of the earlier parts
     - repair
   * - Sweeps started 2,095 to 2,126 core cycles apart at full stream rate
       (3,277 to 3,460 with whole lines), and a stream with one beam a line
       ahead stopped the engine, because ``strip_ready`` waited until every
       beam had room and a sweep waited for beam 0 to drain.
     - Each beam takes its next start while its last 18 groups drain; a
       sweep starts 2,048 cycles after the last at the earliest; halves are
       freed in order as their sweep's last beam ends; each beam has a
       pending-beat slot, so a beat waits only for its own beam. The strip
       write port works from registered beats one strip cycle later, which
       kept the strip input budget.
   * - A strip reset alone could start a sweep on halves never filled,
       because cleared full toggles could be seen before ``link_held``.
     - A half counts as full after two cycles, and no sweep starts while
       ``link_held`` is seen.
   * - A strip reset changed the strip SRAMs' write inputs at any instant.
     - The strip domain's reset asserts two strip edges after the pin, just
       after an edge, and closes the write enables on a timed path. The
       port closes with the pin: ``strip_ready`` falls and the strip side
       sees no ``strip_valid``.
   * - A register reset changed register outputs under running core flops.
     - The outputs that the core samples clear synchronously at a register
       edge, two core edges after the pin, and the domain's asynchronous
       reset follows two core edges later. The port closes with the pin:
       the readies, BVALID and RVALID are low, and BREADY and RREADY are
       ignored.
   * - LINE_START was taken at the first sweep's launch.
     - It is sampled at the rise of RUN and at the core reset's release.
   * - BIST_BUSY fell a register cycle before BIST_DONE rose.
     - BIST_BUSY holds until the edge that sets BIST_DONE.
   * - A stream error taken while the strip side's request to the core was
       open, or before its acknowledgment had fallen, was dropped, so a
       clear of STRIP_ERROR between two errors could leave the bit at 0.
     - Such an error is kept and sent with a new request once both are
       low, and the strip clock's gate stays open until it is sent (run
       r24).

Release 1.2 (level ``spot_engine_130``, ``make build-1.2``, ``build/g130``)
is release 1.1's function built with release 1.0's flow, constraints and
outline; ``grade130/flow/floorplan_end.tcl`` places every signal pin as
release 1.1 has it, and sign-off's frozen check compares ports, pins, pin
order and outline with release 1.0's final DEF. Release 1.1's count-wrap
ECO is no longer part of the build. Release 2.4 keeps release 2.3's level,
configuration and build folder, and its frozen check now starts from
release 2.1's DEF, whose ports, pins and outline releases 2.2 and 2.3
keep, so release 2.2's ECO is no longer part of the build either. Release
3.1 keeps the derivative's level and outline.

The repair adds logic in a frozen outline: at RTL freeze release 1.2 fills
64.6% of the core and release 3.1 64.0%, over the 62% of the plans, and the
floorplan checks of both report the figure, as the 150 MHz parts' do.
Release 1.2 has 44,884 logic cells against release 1.1's 38,849 at
synthesis, release 2.4 41,574 against release 2.3's 36,669, and release 3.1
24,739 against 21,702 (sign-off's size check, run r24). The strip-domain scan chain of the eight-beam parts
holds 840 flops against the limit of 850. Release 1.2 draws 66.42 mW on
``workload`` against release 1.1's 58.50 mW: the repair adds 1,315
registers, and release 1.2 keeps release 1.0's flow, which gates no clock
from synthesis. Release 2.4 draws 63.24 mW on ``workload_trim`` against
release 2.3's 56.51 mW and misses its goal of 57.4 mW: of the 1,326
registers that the repair adds, 669 are the strip side's pending-beat
slots and registered beats, and clock, sequential and combinational
power rise by 1.92, 3.13 and 1.66 mW (run r24). Release 3.1 draws 40.20
mW against release 3.0's 35.70 mW.

Release 2.4's flow holds the channel between the two residue rows to 40%
cell density while placement spreads the cells
(``grade150t/flow/place_start.tcl``; the blockage is taken away before
legalisation, since the SRAMs' read registers are fixed under it). The
channel takes both rows' pins, their read registers and the residue
store's logic, and was filled to 58% like the rest of the core. In the
first layout of run r23 the router then led nets round a residue row, weak
drivers were left with up to 1,100 um of wire, and 28 pins read up to 2.77
ns against the 0.75 ns slew limit; the electrical passes could not mend
them, since a buffer that they add between the pins lands beside the row
again. The trim copies' hold multicycle (``grade150t/constraints/trim.sdc``)
counts in capture cycles. Counted in launch cycles, as SDC does by
default, it held a scan hop from a trim copy into the register file's
LINE_START a core cycle past the launch, so the hold repair padded it with
some 20 ns of delay cells and setup fell to +0.189 ns, under the +0.2 ns
goal.

Release 2.4's flow also removes, before placement, the buffers through
which the netlist drives each scan output from a constant. The stitched
chains leave them driving nets that keep the ports' names, and in run r24's
first layout a repair strung them into the buffering of the constant:
sign-off's structure check found two scan outputs with drivers that can
fight, and its equivalence check four response bits (``s_axi_bresp``,
``s_axi_rresp``) that differ from the netlist. Release 3.1's flow has
removed them since its first layout.

Release 3.1's flow holds its residue channel to 40% in the same way since
run r24 (``b4/flow/place_start.tcl``). Its first layout of run r24 filled
the channel to 52%, and a repair's buffer pair across the lower residue
row was routed 1.5 mm round the row's west end, 1.14 ns at the far pin,
with four more pins over the slew limit. With the hold two nets were still
led round (a macro clock net tapped below both rows and routed 1,124 um,
and a net routed 1,987 um), so release 3.1's build runs the slew ECO on the routed layout
again (``flow/slew_eco.tcl``, ``SLEW_ECO = 1``), as it did up to commit
fc08454. The macro clock net was the one that the own check
``b4-macro-clocks`` then failed on: the electrical repair had split it,
sized its buffer from ``sg13g2_buf_8`` down to ``sg13g2_buf_1``, and with
the slew ECO's two buffers the SRAM's clock came 0.363 ns after its
earliest read register. Release 3.1's flow therefore keeps the macro clock
buffers and their nets from every repair after the tree
(``b4/flow/cts_tree_built.tcl``). The net then keeps its ``sg13g2_buf_8``
and its slew stays under the limit, every macro leads its read registers
by at least 0.126 ns, and the slew ECO buffers one net, routed 1,987 um,
after which no load pin is over 95% of the limit. Release 1.2 needs
neither: its route has no pin near the slew limit.

Every own check of the current parts passes in run r24. Release 2.4's
``g150t-own-fill-timing`` reads setup +0.204 ns with the GDS fill on the
flow's copy of the extraction (+0.265 ns without it), over the own +0.2 ns
target, where run r23's layout read +0.186 ns and run r22's +0.147 ns. Release 2.4's
table of power against release 2.2 (``g150t-power-recovery``) needs
release 2.2's ECO database and is not among its own checks; it stays in
run r17's record. The power patch's own mutants run on ``workload``,
``workload_trim``, ``bist`` and ``reset_core`` and catch 14 of 14.

Weaknesses of releases 1.2, 2.4 and 3.1:

* The gap between the residue SRAMs stays full, and a net whose pins lie on
  both sides of a residue row is led round it. Release 2.4's channel
  density holds them off in its present layout. Release 3.1's does not
  hold them all, and its slew ECO mends what is left. Release 1.2 has no
  such hold, and a later layout may need it. Sign-off's electrical check
  would show it.
* Release 3.1's macro clock step (release 2.0's ``cts_tree_built.tcl``)
  picks a macro's clock tap by arrival alone, and in run r24 took two taps
  below the lower residue row for the SRAMs of beam 3, above the upper
  one. Kept from repairs, those nets hold their leads, but a later
  layout could bring such a net over the slew limit, which sign-off's
  electrical check would show.
* The slew ECO, found by running it on release 2.4's first layout of run
  r23: it judges an SRAM input against the cells' 0.75 ns, where sign-off
  allows 0.595 ns at the slow corner and 0.476 ns at the typical one; it
  stops on a net with two slow loads, since the first buffer takes the
  net's route; it cannot buffer a load that the flow keeps from repairs
  (the read registers); and its buffer halfway along the route adds load
  to a weak driver. It runs in release 3.1's build, where none of these
  cases arose in run r24.
