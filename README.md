# Spot engine

The spot engine is the pixel back end of a polygon-scanner laser direct
imager's head controller. It drives eight laser beams at 4 pixels per core
cycle each: for every pixel it adds an along-scan offset interpolated from a
distortion mesh, takes the bitmap bit at the moved position, and turns the
position's fraction into a 4-bit edge-delay code with error diffusion to the
next pixel and the next line. It is one flat block, `spot_engine`, in IHP
SG13G2, with 24 SRAM macros, in two speed grades with the same function,
pins and outline: 130 MHz (releases 1.0 and 1.1) and 150 MHz (release 2.0,
sign-off level `spot_engine_150`). Release 2.1 (`spot_engine_150lp`) is the
150 MHz grade with clock gates from synthesis, drawing 53.2 mW at the peak
workload against release 2.0's 67.6 mW, pin for pin with release 2.0.
Release 3.0 is the four-beam derivative `spot_engine_b4`, for heads with
four laser diodes: the same engine with four beams and 16 SRAMs at 130 MHz,
in its own smaller outline.

![layout of release 2.1](doc/layout_150lp.png)

## Targets and results

Release 2.1 is release 2.0's RTL with 78 register enables turned into clock
gates by synthesis, its clock tree built again and its cells sized down
where slack allowed, in release 2.0's outline and pins (see Release 2.1
below and the closure in [runs/r14_150lp_closure.rst](runs/r14_150lp_closure.rst)).
It was judged in run r15: `make signoff SIGNOFF_FLAGS=--record` on a fresh
clone with an empty build folder, which rebuilt every release and judged
releases 1.1, 2.1 and 3.0 side by side, then `signoff run
signoff/spot_engine_150lp.toml --release` on the same build
([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst)). The other parts'
figures are those of runs r08, r11 and r13, which run r15 repeated on
byte-equal databases; release 1.0's, where they differ, are in the record
of run r06.

No part is **signed off**. The whole sign-off runs of releases 2.1 and 3.0
end SIGNOFF OPEN with one open item each, DRC rule TM2.c, which asks for
TopMetal2 density that only the chip can provide. It is a `tool:` item of
every release (see Open items). Release 1.1 ends SIGNOFF OPEN on three
listed items. A release admits nothing open, so each release run ends
SIGNOFF FAIL on its open items alone. Every other target of the four parts
is met.

Slack is the worst over the corners and modes that sign-off times (slow
1.08 V 125 C, typical, fast 1.32 V -40 C; func, bist, shift), with 5%
derates, 3% setup uncertainty and 50 ps hold uncertainty in. Every figure
names the check that made it.

| target | release 1.1 (130 MHz), r08 | release 2.0 (150 MHz), r11 | release 2.1 (150 MHz, clock gates), r15 | release 3.0 (four beams, 130 MHz), r13 | check |
|---|---|---|---|---|---|
| core clock | 7.692 ns: setup slack +0.449 ns | 6.666 ns: setup slack +0.483 ns | 6.666 ns: setup slack +0.344 ns (goal at least +0.2 ns) | 7.692 ns: setup slack +0.731 ns | sign-off slack |
| hold, at least 0 in every mode | +0.098 ns | +0.119 ns (fast), +0.302 ns (slow) | +0.101 ns (fast), +0.307 ns (slow) | +0.124 ns (shift, fast), +0.132 ns func and bist | sign-off slack |
| recovery and removal | +1.022 ns, +0.223 ns | +2.460 ns, +0.220 ns | +1.518 ns, +0.243 ns | +2.739 ns, +0.178 ns (shift) | sign-off slack (own `scripts/worst_paths.py` reads its reports) |
| register clock, forwarded on `reg_clk_out` | 15.384 ns (65 MHz) | 13.332 ns (75 MHz) | 13.332 ns (75 MHz) | 15.384 ns (65 MHz) | sign-off slack, clocks |
| strip clock, asynchronous | 100 MHz, stream load 65% of a sweep | 100 MHz, stream load 76% of a sweep | 100 MHz, stream load 76% of a sweep | 100 MHz, stream load 33% of a sweep | interface document |
| timing with the GDS fill in place | setup at least +0.68 ns, hold at least +0.128 ns | setup at least +0.665 ns, hold at least +0.107 ns | setup at least +0.220 ns, hold at least +0.097 ns, on the flow's copy of sign-off's extraction | setup at least +0.757 ns, hold at least +0.133 ns | own check `eco-fill-timing`, `g150-fill-timing`, `g150lp-fill-timing`, `b4-fill-timing` |
| throughput, 2,048 cycles per sweep | 2,048 (15.75 us) | 2,048 (13.65 us) | 2,048 (13.65 us) | 2,048 (15.75 us) | sign-off bench and goals |
| port budgets (strip 4.5, pixel 3.1, AXI 8.5 ns, test half period) | met | met, the same nanoseconds | met, the same nanoseconds | met | sign-off slack, clocks |
| slew, capacitance, fanout | 28 of 28 | 28 of 28 | 28 of 28 | 28 of 28 | sign-off electrical |
| static drop per rail, 1.6% at peak power | 0.342% VDD, 0.353% VSS at 58.50 mW | 0.397% VDD, 0.426% VSS at 67.55 mW | 0.355% VDD, 0.288% VSS at 53.20 mW | 0.269% VDD, 0.303% VSS at 35.70 mW | sign-off power, ir |
| idle standard-cell power, at most 15% | 4.9% | 4.7% | 5.4% (2.20 of 40.75 mW) | 6.3% | own check `eco-idle-power`, `g150-check-idle-power`, `g150lp-check-idle-power`, `b4-check-idle-power` |
| outline | 2,600.64 x 1,950.48 um | release 1.1's: ports, pins, pin order, outline equal | release 2.0's: ports, pins, pin order, outline equal | 2,081.76 x 1,561.14 um, 4:3, its own | sign-off frozen (2.0, 2.1), goals; own check `b4-check_floorplan` |
| die | 5,072,496 um2 (at most 5,072,500) | 5,072,496 um2 | 5,072,496 um2 | 3,249,919 um2 (at most 3,249,919, under 7 mm2) | sign-off goals |
| utilization | 62.43% at freeze, 65.90% placed | 62.2% at freeze (reported), 66.42% placed | 62.1% at freeze (reported), 65.84% placed | 61.7% at freeze, 64.9% placed | own check `check_floorplan` on each |
| decap, at least 5% | 5.50% | 10.2% of the free row area | 5.50% of the rows, 10.0% of the free row area | 5.50% of the rows, 9.8% of the free row area | own check `check-decap` |
| spare groups, one per 150 um square of logic | 218 groups, 16 cells taken | 218 groups over 179 squares of logic | 218 groups over 180 squares of logic | 125 groups over 103 squares of logic | own check `check-spares` |
| antennas, router DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off antenna, routing |
| DRC (kit decks, with density) | clean but TM2.c (open) | clean but TM2.c (open) | clean but TM2.c (open) | clean but TM2.c (open) | sign-off drc |
| LVS | clean | clean | clean | clean | sign-off lvs |
| equivalence | equivalent to the patched RTL | equivalent to the grade's RTL | equivalent to release 2.0's RTL, scan_en and test_mode at 0 | equivalent to the derivative's RTL | sign-off equiv, rtl; own check `eco-equiv`, `g150-equiv`, `g150lp-equiv`, `b4-equiv` |
| BIST in netlist simulation, 50,000 cycles | 15,422 cycles, 24 SRAMs | 15,422 cycles, 24 injected faults found | 15,422 cycles, 24 injected faults found on the gated netlist | 15,422 cycles, 16 SRAMs, 16 injected faults found | sign-off gatesim; own check `g150-bist-netlist`, `g150lp-bist-faults`, `b4-bist-faults` |
| scan, chains of at most 1,000 (850 by design) | 16 chains, longest 468 | 16 chains, longest 482 | 16 chains, longest 482; all 90 gates' test enables on test_mode | 8 chains, longest 593 | own check `scan-shift` on each, `b4-check_floorplan` |
| mutants, 26 of 30 and 14 of 20 | 22 of 30 (open), 17 of 20, register-file draw | 28 of 30, 19 of 20, all modules | 28 of 30, 19 of 20, all modules | 26 of 30, 18 of 20, all modules | sign-off mutants |
| coverage, 90% of lines and branches | 98.6%, 97.7% | 98.7%, 97.7% | 98.7%, 97.7% | 98.7%, 97.7% | sign-off coverage |
| core clock insertion at the slow corner | 2.36 to 2.63 ns | 2.42 to 2.78 ns (typical 1.54 to 1.79 ns) | 2.93 to 3.35 ns (typical 1.85 to 2.15 ns) | 2.13 to 2.35 ns (typical 1.37 to 1.53 ns) | own check `check-clocks` |
| cells | 38,849 logic cells at synthesis | 39,706 (41,223 with buffers and ties) | 36,148 (37,005 with buffers and ties) | 21,702 (22,516 with buffers and ties, estimate 25,000, at most 50,000) | sign-off size |
| flops | 7,227 (7,226 and the ECO's flag) | 7,457 | 7,457 | 4,309 | synthesis report |
| peak power, workload at the steepest mesh, slow corner | 58.50 mW | 67.55 mW | 53.20 mW (goal at most 57.4 mW) | 35.70 mW | sign-off power, goals |
| clock power, clock gates | - | 19.44 mW, 12 gates of the RTL | 15.01 mW, 90 gates (78 from synthesis) | -, 8 gates of the RTL | sign-off power; own check `g150lp-gate-test-enable` |
| the less steep mesh (review C2) | 75.63 mW on release 1.0 (r05) | 83.94 mW, drop 0.558% VDD | 69.29 mW, drop 0.473% VDD | not run | sign-off power and ir, `make less-steep-2.0`, `-2.1` |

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

The 150 MHz grade's RTL is frozen at its four patches (`grade150/rtl/`, run
r10): 41,223 standard cells (39,706 without buffers and ties) with 0.676 mm2
of cell area at synthesis, 7,457 flops and the same 24 SRAMs, 62.2% of the
frozen core. Placed timing at the slow corner, with scan flops, clock gates,
derates and uncertainty in, is at least +0.470 ns (7% of the period) after
the clock tree's repair in every path class; before any timing repair the
bit window's select is at -0.706 ns, which sizing closes. Its targets are
those of the 150 MHz grade in the specification (Speed grades).

The four-beam derivative's RTL is frozen at its four patches on release
2.0's source (`b4/rtl/`, run r12): 22,516 standard cells (21,702 without
buffers and ties, against the plan's 25,000) with 0.378 mm2 of cell area at
synthesis, 4,309 flops and 16 SRAMs of 1.474 mm2. Counted with each flop as
its scan twin, the cells take 0.465 mm2, so 62% gives a core of 3.14 mm2 in
a 4:3 die of 2,081.76 x 1,561.14 um (3.25 mm2, 61.7% at the freeze), which
`b4/flow/settings/floorplan.tcl` holds and the derivative's configuration
holds as a goal on die_area_um2. At the trial placement, before any timing
repair, the slowest classes were the mesh column terms (-0.351 ns) and the
bit window (-0.164 ns); after the clock tree's repair every class is at least
+0.449 ns. Its targets are in the specification (Four-beam derivative).

Release 2.1 has release 2.0's RTL, unchanged; only its synthesis differs. It
has 37,005 standard cells (36,148 without buffers and ties) with 7,457 flops
and 90 clock gates, 62.1% of release 2.0's frozen core (reported), in
release 2.0's outline.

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

The test command is `make ci` (what `.ci/run` calls). It makes the patched
sources of releases 1.1, 2.0 and 3.0, then runs five chains side by side,
each in its own log under `build/logs/`, and three steps after them:

* release 1.0 and 1.1: the whole flow from synthesis to the GDS and views,
  their equality with run r06's manifest, sign-off's layout, timing and logic
  checks of the routed design, the floorplan and abstract check, timing with
  the GDS fill, the equivalence check, the scan shift, four-state and netlist
  BIST simulations; the ECO on that database, release 1.1's views and their
  equality with run r08's manifest, the mask comparison and its failure with
  Metal2 held, the net comparison with the plan, sign-off's frozen check, the
  ECO's equivalence check, the scan shift through the new flop and the
  count-wrap run on the ECO's routed netlist;
* release 2.0: the grade's lock, design and bench checks, its flow to the
  views and their equality with run r11's manifest, sign-off's layout,
  timing and logic checks of the routed grade, and its equivalence check;
* release 3.0: the derivative's lock, design and bench checks, the patched
  bench at eight beams on release 2.0's RTL in both simulators, its flow to
  the views and their equality with run r13's manifest, sign-off's layout,
  timing and logic checks of the routed derivative, and its equivalence
  check;
* release 2.1: its lock, design and bench checks, its flow to the views,
  the check that every clock gate's test enable is test_mode (and its
  failure on the synthesized netlist), sign-off's layout, timing and logic
  checks of the routed design, and its equivalence check;
* the function checks of releases 1.0 and 1.1 (lock, design, bench,
  coverage, mutants), which need no layout;
* after the chains: the workload-period check and its failure on release
  1.1's bench, the abstract comparison of release 2.0 with release 1.1 and
  of release 2.1 with release 2.0, each with its failure on a moved pin,
  since they read other chains' results.

Three steps were dropped as repeats: `signoff run --early` on release 1.0's
placed design, whose constraints and taps the routed design's checks judge
again; the abstract's failure on a moved pin as a step of its own, which
runs inside the abstract comparison; and `release-manifest`, which runs
inside `check-release-1.0`. It ends with a line `N passed, N failed, of 40
steps`: 40 passed, 0 failed in 26 minutes on a clean clone of commit
c9d0a10 with an empty HOME, on this machine (15 cores, 47 GB), beside the
end of run r15's `make signoff` and its release run.

`make signoff` rebuilds every release from a clean checkout and judges the
three current parts: release 1.0's flow, the ECO and release 1.1's views,
release 2.0's, 2.1's and 3.0's flows to their views (two flows at a time,
`THREADS=8`), then the whole sign-off runs of release 1.1
(`signoff/spot_engine_eco.toml`), 2.1 (`signoff/spot_engine_150lp.toml`)
and 3.0 (`signoff/spot_engine_b4.toml`) side by side with five cores each
(`SIGNOFF_CORES`), each with its log in `build/logs/`, and then each part's
own checks, views' manifest and timing-model table, one part at a time, and
release 2.1's power table and extraction comparison. Release 2.0 is rebuilt
and compared with its manifest. In run r15 that took 98 minutes on this
machine (15 cores, 47 GB): 13 for the builds, 52 for the three sign-off
runs side by side (release 3.0's ended at 29 minutes, 2.1's at 48, 1.1's at
52), and 33 for the own checks; the three runs together use up to about 43
GB of memory, so a machine with less runs `make signoff-1.1`, `-2.1` and
`-3.0` one after another, which also keeps the mutant proofs off a loaded
machine (see Open items). Every configuration carries `patience = 3`; on
this machine the slowest step of a mutant proof took 2.67 s of the prover
and the proof model 6.2 s. `make signoff-1.1`, `make signoff-2.0`, `make
signoff-2.1` and `make signoff-3.0` run one part alone, and `make
signoff-1.0` release 1.0's. Views: `make views` (release
1.0, `build/flow/views/`), `make eco-views` (1.1, `build/eco/flow/views/`),
`make g150-views` (2.0, `build/g150/flow/views/`), `make g150lp-views` (2.1,
`build/g150lp/flow/views/`) and `make b4-views` (3.0,
`build/b4/flow/views/`), each with the filled GDS, LEF, Liberty and SPEF per
corner, netlist, SDC per mode and spare groups. Any flow target of the grade
or the derivative runs as `make g150-TARGET`, `make g150lp-TARGET` or
`make b4-TARGET`.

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
| 2.0 | 41645d3 | run r11 | the 150 MHz grade, pin for pin with release 1.1 |
| 3.0 | e9c2ade | run r13 | the four-beam derivative `spot_engine_b4`, in its own outline |
| 2.1 | a3d743d | run r15 | the 150 MHz grade with clock gates from synthesis, `spot_engine_150lp`, pin for pin with release 2.0 |

Tags `v1.0`, `v1.1`, `v2.0`, `v3.0` and `v2.1` mark the five commits, but a clone
may hold no tags, so this table is the record and nothing depends on a tag.
Every later commit keeps the releases' builds: `check-release-1.0`, `-1.1`,
`-2.0` and `-3.0` compare each rebuilt release's views with its manifest,
and run r15's `make signoff` on commit a3d743d found all four equal.

### Release 2.1

Release 2.0 draws 67.55 mW at the peak workload, 81% of it in flops and the
clock tree, because every register enable was a multiplexer in front of a
flop that the clock reaches every cycle. Release 2.1, sign-off level
`spot_engine_150lp` with its own locked limits (the grade's, plus goals of
at most 57.4 mW and at least +0.2 ns of setup slack), recovers that power as
a drop-in for release 2.0:

* release 2.0's RTL, bench, model and cases, unchanged, and its layout
  constraints; its configuration `signoff/spot_engine_150lp.toml` holds
  release 2.0's ports, pins, pin order and outline as frozen;
* synthesis gates every enable of eight bits or more with
  `sg13g2_slgcp_1`, except the registers that the peak workload loads in
  every cycle (the dither terms, the interpolated position and the beam's
  cycle count), which the power table by register group showed at a duty of
  1.000; its constraints (`grade150lp/constraints/synth.sdc`) time the reset
  pins as plain inputs, without which it gates nothing;
* the flow's first hook (`grade150lp/flow/floorplan_end.tcl`) ties each new
  gate's test enable to test_mode and joins the gates of one enable, 78 in
  all, and the tree builder puts a tree behind each;
* after routing the flow times on sign-off's extraction rules
  (`signoff_wires`), and its last stage repairs setup to a margin of 0.3 ns
  and makes cells with spare slack smaller on those wires
  (`grade150lp/flow/settings/`);
* the SRAM read registers stay ungated (review P1), no register that BIST
  reads is gated on a functional enable (P2), and the goal follows from the
  table by register group (P3);
* the integration notes (Release 2.1) say what the chip swaps: netlist,
  GDS, LEF, Liberty, SPEF and SDC.

Its release run (`signoff run signoff/spot_engine_150lp.toml --release`,
run r15) ended SIGNOFF FAIL on TM2.c alone, with 29 passed and the record
26 of 26. Against release 2.0 it draws 53.20 mW (79%): flops 26.23 against 36.24 mW
and the clock tree 14.76 against 19.35 mW, for 90 gates of 0.25 mW
(`make g150lp-power-table`, run r14). Setup slack fell from +0.483 to +0.344
ns, and the core clock's insertion grew by about 0.5 ns.

![wire demand of release 2.1 at global routing](doc/congestion_150lp.png)

### Release 3.0

Heads with four laser diodes need the engine with four beams. Release 3.0 is
that derivative, sign-off level and top module `spot_engine_b4`, with its own
locked limits (the 130 MHz grade's clocks, budgets and checklist, and at
most 50,000 cells):

* releases 1.0, 1.1 and 2.0 stay as released and still equal their
  manifests;
* the derivative's source is release 2.0's RTL and release 1.1's bench with
  patches in `b4/rtl/` (the line count advancing by the beam count, ports and
  the strip beam tag by the beam count, the BEAM_COUNT register, and the top
  `spot_engine_b4` with four beams and eight scan chains) and `b4/bench/`
  (the beam count as a define of the bench and an argument of the model and
  the case generator), and its own design file (`make b4-source`, into
  `build/b4/src/`);
* its constraints (`b4/constraints/`) read the 130 MHz clock and interface
  files, with the crossing bound from the clock's period; its configuration
  `signoff/spot_engine_b4.toml` holds the outline as a goal;
* the released flow runs with the grade's steps and the derivative's
  settings (`b4/flow/`): the floorplan takes the beam count from the netlist,
  the mesh SRAMs stand in one row along the south edge, the four beam bands
  share the full height beside the stack with each lane's pins on its band,
  the residue channel is 85 um, each tie load gets its own tie, and an
  electrical repair on the routed layout's wires, extracted as sign-off
  extracts them, ends the flow (`ELECTRICAL_ECO = 1`);
* the integration notes (Release 3.0) give the abstract and pins, supply
  taps and the TopMetal2 density the chip must bring, clocks, port budgets,
  test and BIST, and its timing-model table.

![wire demand of the four-beam derivative at global routing](doc/congestion_b4.png)

### Release 2.0

Heads with a faster polygon need the engine at 150 MHz, where a sweep of
2,048 cycles takes 13.65 us. Release 2.0 is that grade, sign-off level
`spot_engine_150` with its own locked limits, as a drop-in for release 1.1:

* releases 1.0 and 1.1 stay as released; `make views` and `make eco-views`
  still equal the manifests of runs r06 and r08 (own checks
  `check-release-1.0` and `check-release-1.1`);
* the grade's source is release 1.1's patched RTL, bench and model with four
  RTL patches in `grade150/rtl/` (the strip SRAMs' BIST clocks on the beam
  clock, the March compare over two cycles, a BIST data register per SRAM,
  and three times the step held in mesh_interp), and its own design file
  with core_clk at 6.666 ns (`make g150-source`, into `build/g150/src/`);
* its constraints (`grade150/constraints/`) take every crossing bound from
  the core clock's period, and its configuration
  `signoff/spot_engine_150.toml` holds release 1.1's ports, pins, pin order
  and outline as frozen;
* the released flow runs with the grade's steps in `grade150/flow/`: pins
  placed as released, the 768 SRAM read registers placed beside their DOUT
  pins and held before global placement, the core reset's release as a
  placed buffer tree, each SRAM's clock pins scheduled ahead of its read
  registers after the clock tree, and the electrical repair after hold in
  the test modes;
* the integration notes (Release 2.0) say what the chip changes: netlist,
  GDS, Liberty, SPEF and SDC, core_clk at 150 MHz and the register port's
  master at 75 MHz.

![wire demand of the 150 MHz grade at global routing](doc/congestion_150.png)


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

A new user who clones main and runs `make signoff` gets run r15's
`make signoff`: every release rebuilt, releases 1.0, 1.1, 2.0 and 3.0 equal
to their manifests, and three whole sign-off runs side by side: release 2.1
SIGNOFF OPEN on TM2.c, release 3.0 SIGNOFF OPEN on TM2.c, and release 1.1
SIGNOFF OPEN on three listed items (mutants, drc TM2.c, goals nets
rerouted), then every part's own checks. Run r08's whole run, made at commit
452ed21, named only the first two of release 1.1's items, because its goal
then allowed 42 nets, the length of the plan's file with its header line;
since commit d04473e it allows the plan's 41 nets, which sign-off's frozen
check counts as 42. The release run of r08 failed on the same three.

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
  Release 1.1 (`spot_engine_eco:drc:rule/TM2.c`), release 2.0
  (`spot_engine_150:drc:rule/TM2.c`), release 2.1
  (`spot_engine_150lp:drc:rule/TM2.c`) and release 3.0
  (`spot_engine_b4:drc:rule/TM2.c`) have the same item, with every other
  density rule passing. It was tried again with version 1.6d on release 2.0
  in runs r10 and r11, on release 3.0 in runs r12, r13 and r15 and on
  release 2.1 in runs r14 and r15, with the same result.
* `spot_engine_eco:mutants:all`: release 1.1's draw, which holds every
  module but the patched register file and the top as release 1.0 left them,
  caught 22 of 30 mutants, under the bar of 26 (control 17 of 20, over its
  bar). The bench gained checks that took it from 18 to 22. Each of the
  eight survivors was shown to change nothing that the ports can show within
  the bench's limits (reasons in `signoff/pending` and in the record of run
  r08). Run r09 drew the same mutants with four times the proof time and got
  the same verdicts: no proof had ended undecided. The bench is locked, so
  no test can be added. Release 2.0's draw over all modules caught 28 of 30. The count-wrap logic itself has its own mutant check,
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
  on `s_axi_rdata[0]`, a path whose cells and nets the ECO does not touch.
  Run r09 traced it to the capture clock, 6.2 ps later through coupling of
  its clock nets to the nets that the ECO routed again; the data path moved
  by 0.1 ps.
* In the BIST mode of releases 1.0 and 1.1 the strip SRAMs' reads are
  launched by B_BIST_CLK from the mbist tree, which sign-off does not time
  (review finding S1 of the 150 MHz grade). Measured from sign-off's
  parasitics, that clock arrives 0.086 ns before to 0.183 ns after B_CLK at
  the slow corner, and the worst BIST read keeps +0.610 ns net of the
  difference, +0.489 ns with the common-path credit that the launch on
  another tree loses (own checks `check-bist-clock-1.0` and `-1.1`, run r09).
  Release 2.0 puts the BIST clocks on B_CLK's net.

Weaknesses of release 2.1:

* Mutant proofs run under a CPU limit of 15 to 21 s each that the sign-off
  command sets; `patience` does not raise it (a run of release 3.0's mutant
  check with patience 10 drew the same limits). Run r14, with one other
  sign-off run beside it, proved release 2.1's equivalent mutant 5 (the
  residue store's compare with 2,048, bit 6 inverted) in 0.99 s of the
  prover. In run r15, with three whole runs side by side, every proof of the
  sequential prover ended at that limit with an empty log, mutant 5 counted
  as a survivor, and the draw caught 27 of 30 instead of 28. The check passed
  both times. Release 3.0's same mutant (3) was proved in run r15, but that
  draw stands at the bar (26 of 30), so its verdict rests on that proof;
  `make signoff-3.0` runs it alone on a quiet machine. The configurations
  now carry `patience = 3`, which covers the tools' wall-clock time-outs.
* The core clock's insertion delay grew by about 0.5 ns (2.93 to 3.35 ns at
  the slow corner) and the skew within one tree to 0.421 ns (own limit 0.5),
  because each joined gate has a tree behind it and the free branches are
  balanced to the gated ones. The depth was not cut.
* Sign-off's RTL check rests 136 of 29,346 compare points on random runs
  (the mesh interpolator's multiply-add, as in release 2.0); the project's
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
  (53.05 mW), because sign-off's power needs routed wires; the placement
  stages were judged by the flow's timing alone.

Weaknesses of release 3.0:

* Four mutants of the derivative's draw survive (26 of 30 caught, the bar).
  Three change no port in any cycle of the twelve runs, and the fourth moves
  `strip_ready` by a strip cycle after a resynchronisation, a latency the
  specification does not fix (doc/verification.rst, Release 3.0).
* The flow's repair stages read wires on the platform's extraction rules,
  which put the far end of a long net at about half the slew that sign-off
  reads (0.44 against 0.83 ns on a 1 mm test-mode net). The derivative's
  last stage repairs on sign-off's extraction in up to three passes, but the
  passes do not converge step by step (0, 2 and 2 pins over a limit in run
  r13's build, none at sign-off), so a later change can leave a pin over,
  which sign-off's electrical check would show. The released parts' repair
  stages read the same rules and passed with their margins.
* The worst setup path runs from `u_mesh_store.din_high` to the data pins of
  mesh SRAM 0, through 21 buffers, the hold delay cells that the SRAM's hold
  margin needs among them (+0.731 ns, run r13).
* BIST keeps the eight-beam block's three groups, so the second group, the
  strips of beams 4 to 7, tests no SRAM and a third of the run's 15,422
  cycles tests nothing. The mesh store keeps eight request slots, four of
  them unused.
* The core clock enters midway up the east edge, between the lanes of beams
  1 and 2, where its tree is shortest, so the chip brings its clock to the
  east side rather than to the register port's south edge.

Weaknesses of release 2.0:

* The abstract equals release 1.1's block for block except for the pins'
  antenna data, which describe the grade's own wiring behind 355 of the 387
  pins. The chip therefore takes the grade's LEF with the rest of its views,
  as the integration notes (Release 2.0) now list it.
* Placement before timing repair leaves the bit window's select 0.706 ns
  short (25 endpoints), closed by sizing and buffering at the clock tree; the
  routed setup margin is +0.483 ns at the slow corner.
* The worst setup path of release 2.0 is beam 4's bit-window select: one
  `read_pending` register fans out to the 128 window bits through 14 buffers
  (+0.483 ns, run r11). It is the first path that a faster grade must
  restructure, for example with a copy of the register for each group of
  window bits; nothing was changed for release 2.0.
* The core clock's insertion at the slow corner is 2.42 to 2.78 ns, up to
  0.15 ns more than release 1.1's. A tree without balancing of the gated
  branches was 0.9 ns shorter on the beams but left 1.2 ns of skew between
  trees (run r10).
* The placement-stage path classes come from the flow's own timer; only the
  routed figures are sign-off's.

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
