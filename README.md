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

Release 1.0 is the build of commit d462452, judged in run r06: `make signoff`
on a fresh clone with an empty build folder, then `signoff run --release` on
the same build ([runs/r06_release.rst](runs/r06_release.rst)).

The block is **not signed off**. The whole sign-off run ended SIGNOFF OPEN:
28 checks passed and one item is open, DRC rule TM2.c, which asks for
TopMetal2 density that only the chip can provide (see Open items). The
release run ended SIGNOFF FAIL on that item alone, because the release bars
allow nothing open. Every other target is met.

Slack is the worst over the corners and modes that sign-off times (slow
1.08 V 125 C, typical, fast 1.32 V -40 C; func, bist, shift), with 5%
derates, 3% setup uncertainty and 50 ps hold uncertainty in. Every figure is
from run r06, by the check in the last column.

| target | limit | measured | check |
|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup slack +0.449 ns | sign-off slack |
| hold | at least 0 | +0.098 ns (func, bist and shift, fast corner) | sign-off slack |
| timing with the GDS fill in place | slack at least 0 | setup at least +0.68 ns, hold at least +0.128 ns in every mode (flow extraction) | own check `fill-timing` |
| throughput | 2,048 cycles per sweep | 2,048 (bench `workload`) | sign-off bench |
| port budgets (strip 4.5, pixel 3.1, AXI 8.5 ns, test half period) | met at every corner | met | sign-off slack, clocks |
| slew, capacitance, fanout | kit and SDC limits | 28 of 28 items met | sign-off electrical |
| static drop per rail at 1.25 x peak power | 2% (1.6% at peak) | 0.342% VDD, 0.353% VSS at peak (58.50 mW), so 0.441% (VSS) at 1.25 x | sign-off power, ir |
| idle standard-cell power | at most 15% of full load | 4.9% of the peak window's | own check `check-idle-power` |
| utilization at RTL freeze | 62% | 62.43% at the freeze placement | own check `check-utilization` |
| die | 4:3, under 7 mm2, at most 5,072,500 um2 | 2,600.64 x 1,950.48 um, 5,072,496 um2 | sign-off goals |
| decap | at least 5% of row area | 5.50% | own check `check-decap` |
| spare groups | one per 150 um square of logic | 218 groups, 182 of 182 squares | own check `check-spares` |
| antennas, router DRC | none | 0, 0 | sign-off antenna, routing |
| DRC (kit decks, with density) | clean | clean but TM2.c (open) | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| equivalence | final netlist equal to the RTL | equivalent | sign-off equiv; own check `equiv` |
| BIST in netlist simulation | all 24 SRAMs within 50,000 cycles | pass in 15,422 cycles | sign-off gatesim; own check `bist-netlist` |
| scan | chains of at most 1,000 flops (850 by design) | 16 chains, longest 467, all shifted | own checks `check_floorplan`, `scan-shift` |
| mutants | 26 of 30, 14 of 20 in control | 90.0%, 95.0% | sign-off mutants |
| coverage | 90% of lines and branches | 98.9%, 97.9% | sign-off coverage |
| cells | about 105,000 planned | 38,872 logic cells at synthesis | sign-off size |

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

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
whole flow at full size from synthesis to the GDS and hand-off views, the
views' manifest, sign-off's layout, timing and logic checks of the routed
design, `signoff run --early` on the placed design, the floorplan and
abstract check and its failure on a moved pin, timing with the GDS fill, the
equivalence check of the final netlist against the RTL, and the scan shift,
four-state and netlist BIST simulations. It ends with a line `N passed, N
failed` (14 minutes on a clean clone, 12 steps).

`make signoff` rebuilds everything from a clean checkout to the GDS and
views, runs the whole sign-off and then the project's own checks, the views'
manifest and the timing-model table. `make views` builds the hand-off views
alone under `build/flow/views/` (filled GDS, LEF, Liberty and SPEF per
corner, netlist, SDC per mode, spare groups).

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

## Release 1.0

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

Weaknesses that no check flags:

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
