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

The design is **not signed off**. The last whole sign-off run (r05, on the
frozen RTL) ended SIGNOFF OPEN: 28 checks passed and one DRC rule is open,
TM2.c, which asks for TopMetal2 density that only the chip can provide (see
Open items). Every other target is met.

Figures come from the runs named in the last column (see
[runs/runs.rst](runs/runs.rst)). Slack is the worst over the corners and
modes that sign-off times (slow 1.08 V 125 C, typical, fast 1.32 V -40 C;
func, bist, shift), with 5% derates, 3% setup uncertainty and 50 ps hold
uncertainty in.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 130 MHz (7.692 ns) | setup slack +0.449 ns | r05 |
| hold | at least 0 | +0.015 ns (shift, fast) | r05 |
| throughput | 2,048 cycles per sweep | 2,048 (bench `workload`) | r05 |
| port budgets (strip 4.5, pixel 3.1, AXI 8.5 ns, test half period) | met at every corner | met | r05 |
| slew, capacitance, fanout | kit and SDC limits | 28 of 28 items met | r05 |
| utilization at RTL freeze | 62% | 62.43% at the freeze placement, 65.84% routed | r05 |
| die | 4:3, under 7 mm2 | 2,600.64 x 1,950.48 um, 5.07 mm2 | r05 |
| static IR drop per rail at 1.25 x peak power | 2% (1.6% at peak) | 0.37% at peak (3.95 mV at 49.7 mW), so 0.46% at 1.25 x | r05 |
| idle standard-cell power | at most 15% of full load | 2.8% (own check, slow corner) | r05 |
| decap | at least 5% of row area | 5.50% | r05 |
| spare groups | one per 150 um square of logic | 218 groups, 181 of 181 squares | r05 |
| timing with the GDS fill in place | slack at least 0 | setup at most 0.06 ns and hold at most 0.033 ns lower than without fill, all positive (own check) | r05 |
| antennas, router DRC | none | 0, 0 | r05 |
| DRC (kit decks, with density) | clean | clean but TM2.c (open) | r05 |
| LVS | clean | clean | r05 |
| BIST in netlist simulation | all 24 SRAMs within 50,000 cycles | pass in 15,422 cycles | r05 |
| scan | chains of at most 1,000 flops | 16 chains, longest 467 | r05 |
| cells | about 105,000 planned | 38,872 logic cells | r05 |


The beam count is 8, the most the specification accepts and the nearest
to the planned size. The block came out at 38,872 logic cells against the
105,000 that the plan estimated, because the beam datapath needs about 4,000
cells where the plan allowed 9,000: the dither precompute shares one carry
mask for its eight outcomes, and the bit window is two 64-bit slots with a
128-to-1 selection per pixel. No logic was added to reach a size.

The block is one flat level, so flat timing across a hierarchy has nothing
to join: sign-off's timing of the flat layout is the block's timing.

## RTL freeze

The RTL is frozen at the netlist of run r05: 40,402 standard cells
(38,872 without buffers and ties) with 0.658 mm2 of cell area at synthesis,
7,226 flops, and 24 SRAM macros of 2.244 mm2. At 62% utilization that gives a
core of 2,569.92 x 1,920.24 um inside a 4:3 die of 2,600.64 x 1,950.48 um
(5.07 mm2), which the flow holds fixed (`flow/settings/floorplan.tcl`). The
placed utilization by the specification's rule is 62.43% with scan, spares
and repair buffers. From here on an RTL change needs a reason from a report, a
review or a failing test.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: function, units, memories, clocks, resets, modes, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what chip integration must provide |
| [doc/verification.rst](doc/verification.rst) | bench runs, mutants and netlist checks |
| [runs/runs.rst](runs/runs.rst) | the run table and the record of each run that decided something |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
whole flow at full size from synthesis to the GDS and hand-off views, the
flow check of the final database, `signoff run --early` on the placed
design, the floorplan check, the equivalence check of the final netlist
against the RTL, and the scan shift, four-state and netlist BIST
simulations. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the GDS and
views, runs the whole sign-off and then the project's own checks. `make
views` builds the hand-off views alone (GDS, LEF, Liberty per corner,
netlist, SPEF per corner, SDC under `build/flow/views/`).

The project needs these installed tools:

* the `signoff` command, which is the project's sign-off,
* the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step and with which version,
* OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 and the IHP
  SG13G2 PDK under `$PDK_ROOT`, with its flow platform under `$FLOW_HOME`.

`build/` is not part of the repository; make it a link to a scratch folder
before building if the checkout lies on a small disk.

## Open items

`signoff/pending` lists what is not met, each with its figure and reason:

* `spot_engine:drc:rule/TM2.c`: the kit's deck asks for 25% TopMetal2
  density over the die. TopMetal2 belongs to the chip, so the block draws
  none, fill included, and the rule can only be met at chip level. The
  specification's density limit (a locked limit) and its floorplan rule
  conflict here; the item stays open until the chip's straps are in.

Weaknesses that no check flags:

* The Activ and metal fill is added to the GDS alone, so sign-off's
  extraction and the hand-off SPEF do not see its coupling to signal wires.
  The project's `fill-timing` check adds the GDS fill to the database and
  times it again: wire capacitance rises 2.35%, setup slack falls by at most
  0.06 ns and hold by at most 0.033 ns, and every mode and corner still
  meets. Its extraction reads less than sign-off's, so it gives the change
  that fill makes, not sign-off's absolute slack.
* Hold in the shift mode at the fast corner is 15 ps, because the ECO stage
  repairs hold in the functional mode only.
* Four mutants survive the bench; each was shown to change nothing that the
  specification fixes at the ports (doc/verification.rst).
* Sign-off's RTL check rests 181 of 28,654 compare points on random runs (the
  mesh interpolator's multiply-add); the project's equivalence check proves
  the final netlist in full.
