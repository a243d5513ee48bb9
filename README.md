# Spot engine

The spot engine is the pixel back end of a polygon-scanner laser direct
imager's head controller. It drives eight laser beams at 4 pixels per core
cycle each: for every pixel it adds an along-scan offset interpolated from a
distortion mesh, takes the bitmap bit at the moved position, and turns the
position's fraction into a 4-bit edge-delay code with error diffusion to the
next pixel and the next line. It is one flat block, `spot_engine`, in IHP
SG13G2 at 130 MHz, with 24 SRAM macros.

![layout of spot_engine](doc/layout.png)

## Targets and results

Release 1.1 is release 1.0 with STATUS bit 9 COUNT_WRAP added as a
metal-only ECO on release 1.0's final database (see Release 1.1 below). It
was judged in run r08: `make signoff` on a fresh clone of commit 452ed21
with an empty build folder, then, with the clone brought to commit cf07149
(the nets-rerouted goal at the plan's 41, and the fill-timing check's
folder mended after it failed in that run), the own checks that had not run
and `signoff run --release` on the same build
([runs/r08_release_1_1.rst](runs/r08_release_1_1.rst)).

The block is **not signed off**. The whole sign-off run of release 1.1
ended SIGNOFF OPEN: every check passed but two listed items, DRC rule
TM2.c, which asks for TopMetal2 density that only the chip can provide, and
the mutant draw in the patched register file, 22 of 30 caught against a bar
of 26. The release run ended SIGNOFF FAIL on those items and on the count of
nets rerouted, where sign-off counts one more net than the ECO changed (see
Open items). Every other target is met.

Slack is the worst over the corners and modes that sign-off times (slow
1.08 V 125 C, typical, fast 1.32 V -40 C; func, bist, shift), with 5%
derates, 3% setup uncertainty and 50 ps hold uncertainty in. Every figure of
release 1.1 is from run r08 and every figure of release 1.0 from run r06, by
the check in the last column.

| target | limit | release 1.0 (r06) | release 1.1 (r08) | check |
|---|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup slack +0.449 ns | +0.449 ns; the ECO's own endpoints +3.167 ns | sign-off slack |
| hold | at least 0 | +0.098 ns (every mode, fast) | +0.098 ns; the ECO's own endpoints +0.248 ns | sign-off slack |
| timing with the GDS fill in place | slack at least 0 | setup at least +0.68 ns, hold at least +0.128 ns | setup at least +0.68 ns, hold at least +0.128 ns | own check `fill-timing`, `eco-fill-timing` |
| throughput | 2,048 cycles per sweep | 2,048 | 2,048 | sign-off bench |
| port budgets (strip 4.5, pixel 3.1, AXI 8.5 ns, test half period) | met at every corner | met | met | sign-off slack, clocks |
| slew, capacitance, fanout | kit and SDC limits | 28 of 28 | 28 of 28 | sign-off electrical |
| static drop per rail at 1.25 x peak power | 2% (1.6% at peak) | 0.342% VDD, 0.353% VSS at 58.50 mW | 0.342% VDD, 0.353% VSS at 58.50 mW | sign-off power, ir |
| idle standard-cell power | at most 15% of full load | 4.9% | 4.9% | own check `check-idle-power`, `eco-idle-power` |
| utilization at RTL freeze | 62% | 62.43% | unchanged (no cell added) | own check `check-utilization` |
| die | 4:3, under 7 mm2, at most 5,072,500 um2 | 5,072,496 um2 | unchanged | sign-off goals, frozen |
| decap | at least 5% of row area | 5.50% | 5.50% | own check `check-decap` |
| spare groups | one per 150 um square of logic | 218 groups, 182 of 182 squares | 218 groups, 16 cells taken from 5 of them | own check `check-spares` |
| antennas, router DRC | none | 0, 0 | 0, 0 | sign-off antenna, routing |
| DRC (kit decks, with density) | clean | clean but TM2.c (open) | clean but TM2.c (open) | sign-off drc |
| LVS | clean | clean | clean | sign-off lvs |
| equivalence | final netlist equal to the RTL | equivalent | equivalent to the patched RTL | sign-off equiv, rtl; own check `equiv`, `eco-equiv` |
| BIST in netlist simulation | all 24 SRAMs within 50,000 cycles | 15,422 cycles | 15,422 cycles | sign-off gatesim; own check `bist-netlist`, `eco-bist-netlist` |
| scan | chains of at most 1,000 flops (850 by design) | 16 chains, longest 467 | 16 chains, longest 468 (the flag) | own checks `check_floorplan`, `scan-shift`, `eco-floorplan`, `eco-scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (all modules) | 22 of 30 (open), 17 of 20 (register file) | sign-off mutants |
| count-wrap logic | every planted fault caught | | 12 of 12 | own check `eco-flag-mutants` |
| coverage | 90% of lines and branches | 98.9%, 97.9% | 98.6%, 97.7% | sign-off coverage |
| metal-only change | no cell added, removed or moved; masks from Via3 up unchanged | | 0, 0, 0; Metal1 to Metal3, Via1 and Via2 changed, all else equal | sign-off frozen; own check `eco-masks` |
| nets rerouted | at most the plan's 41 | | 41 by the DEFs (own check `eco-nets`), 42 by sign-off (open) | sign-off goals |
| cells | about 105,000 planned | 38,872 logic cells at synthesis | 38,849 (the patched RTL's synthesis) | sign-off size |

The beam count is 8, the most the specification accepts and the nearest
to the planned size. The block came out at about 39,000 logic cells against
the 105,000 that the plan estimated, because the beam datapath needs about
4,000 cells where the plan allowed 9,000: the dither precompute shares one
carry mask for its eight outcomes, and the bit window is two 64-bit slots with
a 128-to-1 selection per pixel. No logic was added to reach a size.

The block is one flat level, so flat timing across a hierarchy has nothing
to join: sign-off's timing of the flat layout is the block's timing.

## RTL freeze

The RTL is frozen at the netlist of run r05: 40,402 standard cells
(38,872 without buffers and ties) with 0.658 mm2 of cell area at synthesis,
7,226 flops, and 24 SRAM macros of 2.244 mm2. At 62% utilization that gives a
core of 2,569.92 x 1,920.24 um inside a 4:3 die of 2,600.64 x 1,950.48 um
(5.07 mm2), which the flow holds fixed (`flow/settings/floorplan.tcl`) and
the specification's limits now hold as a goal. From here on an RTL change
needs a reason from a report, a review or a failing test; none was made
after r05.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function, units, memories, clocks, resets, modes, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan, and the findings at closure |
| [doc/integration.rst](doc/integration.rst) | hand-off views, supply, clocks, port budgets, test, spares and timing models, for chip integration |
| [doc/verification.rst](doc/verification.rst) | bench runs, the peak workload, mutants and netlist checks |
| [runs/runs.rst](runs/runs.rst) | the run table and the record of each run that decided something |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). For release 1.0 it
runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the whole flow at full size from synthesis to the GDS and hand-off
views, the views' manifest and its equality with run r06's, sign-off's
layout, timing and logic checks of the routed design, `signoff run --early`
on the placed design, the floorplan and abstract check and its failure on a
moved pin, timing with the GDS fill, the equivalence check of the final
netlist against the RTL, and the scan shift, four-state and netlist BIST
simulations. For release 1.1 it then runs the ECO configuration's lock,
design and bench checks, the ECO on the database that CI built, the mask
comparison and its failure with Metal2 held, the net comparison with the
plan, sign-off's frozen check, the equivalence check of the ECO's netlist
against the patched RTL, the scan shift through the new flop, and the
count-wrap run on the ECO's routed netlist. It ends with a line `N passed, N
failed` (22 steps, 20 minutes on a clean clone with an empty HOME).

`make signoff` rebuilds everything from a clean checkout: release 1.0's
flow to its views, then the ECO and release 1.1's views, the whole sign-off
of release 1.1 (`signoff/spot_engine_eco.toml`), the project's own checks of
release 1.1, its views' manifest (`make eco-manifest`) and the timing-model
table. `make signoff-1.0` runs release 1.0's configuration and checks as
before. `make views` builds release 1.0's views under `build/flow/views/`,
and `make eco-views` release 1.1's under `build/eco/flow/views/` (filled GDS,
LEF, Liberty and SPEF per corner, netlist, SDC per mode, spare groups).

The project needs these installed tools:

* the `signoff` command, which is the project's sign-off,
* the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step and with which version,
* OpenROAD (pictures), KLayout (GDS merge and fill), Verilator, Python 3 and
  the IHP SG13G2 PDK under `$PDK_ROOT`, with its flow platform under
  `$FLOW_HOME`.

`build/` is not part of the repository; make it a link to a scratch folder
before building if the checkout lies on a small disk.

## Releases

| version | commit | judged in | contents |
|---|---|---|---|
| 1.0 | d462452 | run r06 (repeated as r07 on 41371f8) | the frozen block, its flow and views |
| 1.1 | 452ed21 | run r08 | release 1.0 with STATUS bit 9 COUNT_WRAP as a metal-only ECO |

Tags `v1.0` and `v1.1` mark the two commits, but a clone may hold no tags,
so this table is the record and nothing depends on a tag.

### Release 1.1

SWEEP_COUNT wraps after 65,536 sweeps, at least 1.03 s of printing, so
software that polls it less often cannot tell that it wrapped. Release 1.1
adds the sticky status bit COUNT_WRAP (interface document, STATUS). The base
layers are release 1.0's, so the change is made with the spare cells that the
floorplan placed for it:

* `rtl/`, the constraints and the flow scripts are as in release 1.0, and
  `make views` still builds release 1.0's views byte for byte (own check
  `check-release-1.0`, against the manifest of run r06 in
  `eco/release_1_0_manifest.txt`);
* the RTL change and the bench's new checks are patches in `eco/count_wrap/`,
  which `make eco-source` applies to a copy in `build/eco/src/`;
* the ECO (`make eco-layout`, scripts in `eco/count_wrap/`) runs on release
  1.0's final database: it finds the nets to tap by their simulated
  function, takes 16 spare cells (8 NAND2, 4 NOR2, an inverter, two
  multiplexers and a flop) nearest to the cells that drive their inputs,
  unties them, routes the 41 changed nets on Metal1 to Metal3 with every
  other net held as fixed special wiring, and fills Metal1 to Metal3 again;
* the flag flop sits on the register clock's leaf and reset beside the
  SWEEP_COUNT registers and joins scan chain 1 through a spare multiplexer
  (468 flops);
* its own sign-off configuration, `signoff/spot_engine_eco.toml`, includes
  the same locked limits and judges the ECO's database against release 1.0's
  with a `[frozen]` table (ports, pins, pin order, outline, placement, base
  layers, clock tree but the new flop, and every layer from Via3 up) and
  goals of no cell added, removed or moved;
* `make eco-views` writes the views of release 1.1 under
  `build/eco/flow/views/`, and the integration notes (Release 1.1) say what
  changed for the chip: the abstract is release 1.0's but for the order of
  the supply pin blocks.

![the ECO's routes (Metal1 blue, Metal2 red, Metal3 green), the SWEEP_COUNT registers (orange) and the spare cells taken (black)](doc/eco_count_wrap.png)

### Release 1.0

Tag `v1.0` (annotated) marks commit d462452, the build that run r06 judged.
It contains:

* the frozen RTL of run r05 (BEAMS = 8, 24 SRAMs), its bench and model,
  constraints for the func, bist and shift modes, and the flow from
  synthesis to the filled GDS;
* the hand-off views that `make views` writes from the database that sign-off
  judges: filled GDS, LEF abstract, Liberty and SPEF for the slow, typical and
  fast corners (each Liberty written in a session of its own, without a
  driving cell), the final netlist, an SDC per mode and the spare groups,
  listed with size and SHA-256 by `make release-manifest`;
* the integration notes ([doc/integration.rst](doc/integration.rst)) with
  supply taps, TopMetal2 density for the chip, clocks and resets, port
  budgets, test and BIST, spares and the timing-model table;
* the sign-off record of run r06 ([runs/r06_release.rst](runs/r06_release.rst),
  runs/signoff.csv).

Run r07 ([runs/r07_repeat.rst](runs/r07_repeat.rst)) rebuilt main from a
fresh clone with the sign-off command's version 1.6d and tried the open
TM2.c item again: the same verdicts, the same figures, and all 13 views
byte for byte equal to those of r06.

## Open items

`signoff/pending` lists what is not met, each with its figure and reason:

* `spot_engine:drc:rule/TM2.c`, a `tool:` item. The sign-off command runs
  the kit's global TopMetal2 density rule (at least 25% over the die) on a
  block whose locked limits stop its supply at TopMetal1 and leave TopMetal2
  to the chip, and it has no means to leave a layer to the chip. The block's
  TopMetal2 density is 0%, and every other density rule of the same run
  passes on every layer the block draws. The integration notes give the
  TopMetal2 density that the chip must bring over the block. The own check
  that stands in is the block's part of the rule: the floorplan check
  (`make check_floorplan`, in CI) fails if the placed design or the abstract
  draws anything on TopMetal2, so the layer is left whole to the chip. The
  density itself can only be judged with the chip's TopMetal2 in place.
  Release 1.1 has the same item (`spot_engine_eco:drc:rule/TM2.c`), with
  every other density rule passing.
* `spot_engine_eco:mutants:all`: release 1.1's draw, which holds every
  module but the patched register file and the top as release 1.0 left them,
  caught 22 of 30 mutants, under the bar of 26 (control 17 of 20, over its
  bar). The bench gained checks that took it from 18 to 22. Each of the
  eight survivors was shown to change nothing that the ports can show within
  the bench's limits (reasons in `signoff/pending` and in the record of run
  r08). The count-wrap logic itself has its own mutant check,
  `make eco-flag-mutants`, which catches 12 of 12, because sign-off's mutants
  run a flattened design in which the bench cannot preload SWEEP_COUNT.
* `spot_engine_eco:goals:nets_rerouted`, a `tool:` item. The goal allows the
  41 nets that the ECO's plan routes again; sign-off's frozen check counts
  42. The two releases' DEFs differ in exactly the plan's 41 nets, and so do
  the frozen check's own start and final netlists. The own check that stands
  in is `make eco-nets`, which compares the two DEFs with the plan and fails
  on a plan with a net left out.

Checks not run again for release 1.1, with the reason:

* Utilization at RTL freeze is release 1.0's, because the ECO adds no cell.
* sign-off's `record` check compares release 1.1's figures with the rows that
  run r08 wrote for it; release 1.0's rows are unchanged.

Weaknesses that no check flags:

* The count-wrap run preloads SWEEP_COUNT by forcing the counter's register
  (or its flops' D pins in a netlist) for one register edge, so the run does
  not cover a wrap reached by 65,536 real sweeps; every increment on either
  side of the wrap is real.
* The ECO took each spare nearest to the cells that drive its inputs, not
  the spares nearest to the SWEEP_COUNT registers as first planned, because
  the taps are weak gates (a nor4_1, a nor2_1) whose slew broke the 0.75 ns
  limit by up to 2 ns on the longer wires of the first choice. The worst slew
  on the ECO's nets is now 0.710 ns at the slow corner, 0.04 ns inside the
  limit.
* Hold at the slow corner fell by 6 ps in func and BIST (0.331 to 0.325 ns)
  on a path whose cells and nets the ECO does not touch; the cause was not
  traced (run r08).

* The Activ and metal fill is added to the GDS alone, so sign-off's
  extraction and the hand-off SPEF do not see its coupling to signal wires.
  The project's `fill-timing` check adds the GDS fill to the database and
  times it again: wire capacitance rises 2.34%, setup slack falls by at
  most 0.057 ns in func and BIST (0.141 ns in shift, of 10.45 ns) and hold
  by at most 0.033 ns, and every mode and corner still meets. Its extraction reads less than sign-off's, so it gives
  the change that fill makes, not sign-off's absolute slack. Sign-off's hold
  margin (0.098 ns) covers the largest change.
* The requirements define the peak load with the steepest mesh, but that is
  not the mesh of highest power: a less steep mesh drew 30% more in the same
  window (75.63 against 58.37 mW on the layout of run r05), with a drop of
  0.670% at 1.25 times that power, still within the limit
  (doc/verification.rst, Peak workload).
* The Liberty views' clock-to-output arcs leave out the 5% derates that
  their setup and hold arcs include, so the chip must apply its own derates
  to the block (doc/integration.rst, Timing models).
* Four mutants survive the bench; each was shown to change nothing that the
  specification fixes at the ports (doc/verification.rst).
* Sign-off's RTL check rests 181 of 28,654 compare points on random runs (the
  mesh interpolator's multiply-add); the project's equivalence check proves
  the final netlist in full.
