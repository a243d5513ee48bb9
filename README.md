# Spot engine

The spot engine is the pixel back end of a polygon-scanner laser direct
imager's head controller. It drives eight laser beams at 4 pixels per core
cycle each. For every pixel it adds an along-scan offset interpolated from a
distortion mesh, takes the bitmap bit at the moved position, and turns the
position's fraction into a 4-bit edge-delay code with error diffusion to the
next pixel and the next line. It is one flat block, `spot_engine`, in IHP
SG13G2 with 24 SRAM macros, at 130 MHz or 150 MHz with the same pins and
outline, and a four-beam derivative, `spot_engine_b4`, with 16 SRAMs at
130 MHz in its own smaller outline.

The current parts carry one repair of the RTL (sweep rate and strip ready
rule, strip and register resets with their ports closed at the pins,
LINE_START sampling, BIST status, stream errors kept across a clear of
STRIP_ERROR) and were laid out again from RTL:

* release 1.2 (`spot_engine_130`), release 1.1's function at 130 MHz,
  pin for pin with releases 1.0 and 1.1,
* release 2.4 (`spot_engine_150t`), release 2.3's function at 150 MHz with
  the beam trim and the power patch, pin for pin with releases 2.0 to 2.3,
* release 3.1 (`spot_engine_b4`), the four-beam derivative.

Releases 1.0 to 2.3 and 3.0 came before the repair (see Earlier releases).

![layout of release 2.4](doc/layout_150t.png)

## Targets and results

The current parts were judged in run r24. A fresh clone of commit
cadbbfa ran `make signoff` (every release rebuilt, the three current
parts' whole sign-off runs, own checks and manifests), and since release
3.1's layout changed after it, a fresh clone of commit 8e26e8a ran `make
signoff CURRENT_PARTS=3.1` (every release rebuilt and compared with its
manifest, release 3.1's whole run and own checks). No part is **signed
off**. Releases 1.2 and 3.1 end SIGNOFF OPEN on DRC rule TM2.c alone, a
`tool:` item (1.2: 29 passed; 3.1: 28 passed). Release 2.4 ends
SIGNOFF OPEN with 28 passed, on TM2.c and on its power goal, 63.24 mW on
`workload_trim` against 57.4 mW, a miss listed in `signoff/pending`
(Open items). Slack is the worst over the corners and modes that sign-off
times (slow 1.08 V 125 C, typical, fast 1.32 V -40 C; func, bist, shift),
with 5% derates, 3% setup uncertainty and 50 ps hold uncertainty in.

| target | release 1.2 (130 MHz) | release 2.4 (150 MHz, trim) | release 3.1 (four beams, 130 MHz) | check |
|---|---|---|---|---|
| core clock | 7.692 ns: setup slack +0.437 ns | 6.666 ns: setup slack +0.368 ns (goal at least +0.2 ns) | 7.692 ns: setup slack +0.852 ns | sign-off slack, goals |
| hold, at least 0 in every mode | +0.111 ns | +0.114 ns | +0.130 ns | sign-off slack |
| timing with the GDS fill and decap in place | setup at least +0.551 ns, hold at least +0.120 ns | setup at least +0.204 ns (own target +0.2 ns), hold at least +0.119 ns | setup at least +0.994 ns, hold at least +0.097 ns | own check `g130-fill-timing`, `g150t-own-fill-timing`, `b4-fill-timing` (the flow's copy of sign-off's extraction, with the fill) |
| port budgets (strip 4.5, pixel 3.1, AXI 8.5 ns, test half period) | met: outputs +1.516 ns setup, +0.138 ns hold; port register skew at most 0.132 ns (limit 0.5) | met: outputs +0.842 ns, +0.188 ns; skew at most 0.117 ns | met: outputs +1.392 ns, +0.162 ns; skew at most 0.105 ns | sign-off slack (port paths), clocks |
| throughput, 2,048 cycles between sweep starts | 2,048 (15.75 us) | 2,048 (13.65 us) | 2,048 (15.75 us) | sign-off bench and goals; rule test `sweep_period` |
| strip stream | 65% of a sweep, any interleaving; a one-line lead taken | 76% of a sweep | 33% of a sweep | interface document; rule test `sweep_period` |
| ports closed while a reset pin is low | BVALID, RVALID 0; no beat taken | the same | the same | rule tests `reg_reset_response`, `strip_reset_beat` |
| stream errors after a clear of STRIP_ERROR | every one sets it | the same | the same | rule test `strip_error_clear` |
| slew, capacitance, fanout | 28 of 28 | 28 of 28 | 28 of 28 | sign-off electrical |
| peak power, slow corner | 66.42 mW on `workload` (release 1.1: 58.50 mW) | 63.24 mW on `workload_trim` (goal at most 57.4 mW, missed, listed; release 2.3: 56.51 mW) | 40.20 mW on `workload` (release 3.0: 35.70 mW) | sign-off power, goals |
| idle standard-cell power, at most 15% of full load | 4.2% (2.14 of 50.81 mW) | 5.7% (2.49 of 43.96 mW) | 5.3% (1.62 of 30.82 mW) | own check `g130-check-idle-power`, `g150t-check-idle-power`, `b4-check-idle-power` |
| static drop per rail, at most 1.6% | 0.422% VDD, 0.378% VSS | 0.486% VDD, 0.456% VSS | 0.320% VDD, 0.307% VSS | sign-off ir |
| decap, at least 5% of row area | 5.43% of the rows, 11.1% of the free row area | 5.50%, 11.2% | 5.50%, 10.8% | own check `layout-checks` (`check-decap`) of each part |
| spare groups, one in every 150 um square of logic | 218 groups over 195 squares of logic | 218 over 192 | 125 over 111 | own check `layout-checks` (`check-spares`) of each part |
| outline and pins | release 1.1's (frozen check 4 of 4) | release 2.1's (frozen check 4 of 4) | release 3.0's, 2,081.76 x 1,561.14 um | sign-off frozen, goals |
| utilization | 64.6% at freeze (plan 62%), 68.7% placed | 68.6% placed | 64.0% at freeze (plan 62%), 68.4% placed | sign-off size; own check `check_floorplan` |
| cells | 44,884 (release 1.1: 38,849 at synthesis) | 41,574 (release 2.3: 36,669) | 24,739 (release 3.0: 21,702) | sign-off size |
| antennas, router DRC, DRC, LVS | 0, 0, clean but TM2.c, clean | 0, 0, clean but TM2.c, clean | 0, 0, clean but TM2.c, clean | sign-off antenna, routing, drc, lvs |
| equivalence | equivalent to the repaired RTL | equivalent, scan_en and test_mode at 0 | equivalent | sign-off equiv |
| scan, chains of at most 1,000 (850 by design) | 16 chains, longest 840 | 16 chains, longest 840; all 122 clock gates' test enables on test_mode | 8 chains, longest 647 | own check `g130-scan-shift`, `g150t-chains`, `g150t-gate-test-enable`, `b4-scan-shift` |
| BIST in netlist simulation, within 50,000 cycles | 15,422 cycles, 24 SRAMs | 15,422 cycles; 24 injected faults found | 15,422 cycles, 16 SRAMs; 16 injected faults found | sign-off bench and gatesim; own check `g130-bist-netlist`, `g150t-bist-netlist`, `g150t-bist-faults`, `b4-bist-netlist`, `b4-bist-faults` |
| mutants, 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | 26 of 30, 18 of 20 | 26 of 30, 17 of 20 | sign-off mutants; own check `rules-tests` (the reset ports' 6 of 6) |
| coverage, 90% of lines and branches | 98.7%, 97.7% | 98.7%, 97.6% | 98.7%, 97.8% | sign-off coverage |
| rule tests of the repair (10) | 10 of 10 in both simulators | 10 of 10 | 10 of 10 | own check `rules-tests` |
| core reset entry, at most 64 cycles | 55 | 55 | 37 | rule test `core_entry` |
| own checks | 11 of 11 | 18 of 18 | 17 of 17 | `make checks-1.2`, `-2.4`, `-3.1` |

### Earlier releases

These releases came before the RTL repair and are rebuilt only at their
commits (Releases); releases 1.0, 2.0 and 2.1 are still rebuilt by every
commit, equal to their manifests, because the current parts take their
outline and pins from them. Release 2.3 was judged in runs r17 and r18 (a
fresh clone of a412065), release 2.2 in run r16, release 2.1 in run r15,
and the others in runs r06, r08, r11 and r13. Each whole run ended SIGNOFF
OPEN on its listed items alone. None meets the throughput target: the
bench's workload run starts sweeps up to 2,123 core cycles apart on release
1.1, 2,126 on releases 2.0 to 2.3 and 2,096 on release 3.0 (run r19).
Release 2.3 missed its own +0.2 ns setup target with the GDS fill (+0.136
ns on the flow's copy of the extraction); release 2.2 misses its peak power
goal on its own workload and its own register clock skew limit.

| target | release 1.1 (130 MHz), r08 | release 2.0 (150 MHz), r11 | release 2.1 (150 MHz, clock gates), r15 | release 2.2 (150 MHz, beam trim), r16 | release 2.3 (150 MHz, trim, built from RTL), r17 and r18 | release 3.0 (four beams, 130 MHz), r13 | check |
|---|---|---|---|---|---|---|---|
| core clock | 7.692 ns: setup slack +0.449 ns | 6.666 ns: setup slack +0.483 ns | 6.666 ns: setup slack +0.344 ns (goal at least +0.2 ns) | 6.666 ns: setup slack +0.293 ns (goal at least +0.2 ns) | 6.666 ns: setup slack +0.319 ns (goal at least +0.2 ns) | 7.692 ns: setup slack +0.731 ns | sign-off slack |
| hold, at least 0 in every mode | +0.098 ns | +0.119 ns (fast), +0.302 ns (slow) | +0.101 ns (fast), +0.307 ns (slow) | +0.100 ns (fast), +0.309 ns (slow) | +0.094 ns (shift, fast), +0.105 ns (func, fast), +0.324 ns (slow) | +0.124 ns (shift, fast), +0.132 ns func and bist | sign-off slack |
| recovery and removal | +1.022 ns, +0.223 ns | +2.460 ns, +0.220 ns | +1.518 ns, +0.243 ns | +1.518 ns, +0.222 ns | +1.960 ns, +0.171 ns (shift, fast) | +2.739 ns, +0.178 ns (shift) | sign-off slack (own `scripts/worst_paths.py` reads its reports) |
| register clock, forwarded on `reg_clk_out` | 15.384 ns (65 MHz) | 13.332 ns (75 MHz) | 13.332 ns (75 MHz) | 13.332 ns (75 MHz) | 13.332 ns (75 MHz) | 15.384 ns (65 MHz) | sign-off slack, clocks |
| strip clock, asynchronous | 100 MHz, stream load 65% of a sweep | 100 MHz, stream load 76% of a sweep | 100 MHz, stream load 76% of a sweep | 100 MHz, stream load 76% of a sweep | 100 MHz, stream load 76% of a sweep | 100 MHz, stream load 33% of a sweep | interface document |
| timing with the GDS fill in place | setup at least +0.68 ns, hold at least +0.128 ns | setup at least +0.665 ns, hold at least +0.107 ns | setup at least +0.220 ns, hold at least +0.097 ns, on the flow's copy of sign-off's extraction | setup at least +0.173 ns (under the +0.2 ns goal), hold at least +0.097 ns, on the flow's copy of sign-off's extraction | setup at least +0.136 ns (under the own +0.2 ns target, listed), hold at least +0.092 ns, on the flow's copy of sign-off's extraction; +0.2475 ns after the fill ECO (not released) | setup at least +0.757 ns, hold at least +0.133 ns | own check `eco-fill-timing`, `g150-fill-timing`, `g150lp-fill-timing`, `b4-fill-timing` |
| throughput, 2,048 cycles per sweep (longest time between two sweep starts of the workload run) | 2,123 (16.33 us), missed | 2,126 (14.17 us), missed | 2,126 (14.17 us, release 2.0's RTL), missed | 2,126 (14.17 us), missed | 2,126 (14.17 us), missed | 2,096 (16.12 us), missed | sign-off bench and goals; measured in run r19 |
| port budgets (strip 4.5, pixel 3.1, AXI 8.5 ns, test half period) | met | met, the same nanoseconds | met, the same nanoseconds | met, the same nanoseconds | met, the same nanoseconds | met | sign-off slack, clocks |
| slew, capacitance, fanout | 28 of 28 | 28 of 28 | 28 of 28 | 28 of 28 | 28 of 28 | 28 of 28 | sign-off electrical |
| static drop per rail, 1.6% at peak power | 0.342% VDD, 0.353% VSS at 58.50 mW | 0.397% VDD, 0.426% VSS at 67.55 mW | 0.355% VDD, 0.288% VSS at 53.20 mW | 0.440% at 65.52 mW | 0.387% at 56.51 mW | 0.269% VDD, 0.303% VSS at 35.70 mW | sign-off power, ir |
| idle standard-cell power, at most 15% | 4.9% | 4.7% | 5.4% (2.20 of 40.75 mW) | 5.5% (2.27 of 41.03 mW) | 6.2% (2.22 of 35.81 mW) | 6.3% | own check `eco-idle-power`, `g150-check-idle-power`, `g150lp-check-idle-power`, `b4-check-idle-power` |
| outline | 2,600.64 x 1,950.48 um | release 1.1's: ports, pins, pin order, outline equal | release 2.0's: ports, pins, pin order, outline equal | release 2.1's: ports, pins, pin order, outline, placement equal; 1,063 cells added, none moved | release 2.2's: ports, pins, pin order, outline equal | 2,081.76 x 1,561.14 um, 4:3, its own | sign-off frozen (2.0, 2.1), goals; own check `b4-check_floorplan` |
| die | 5,072,496 um2 (at most 5,072,500) | 5,072,496 um2 | 5,072,496 um2 | 5,072,496 um2 | 5,072,496 um2 | 3,249,919 um2 (at most 3,249,919, under 7 mm2) | sign-off goals |
| utilization | 62.43% at freeze, 65.90% placed | 62.2% at freeze (reported), 66.42% placed | 62.1% at freeze (reported), 65.84% placed | 66.15% placed | 61.1% at freeze (reported) | 61.7% at freeze, 64.9% placed | own check `check_floorplan` on each |
| decap, at least 5% | 5.50% | 10.2% of the free row area | 5.50% of the rows, 10.0% of the free row area | 5.50% of the rows, every decap cell of release 2.1 kept | 9.8% of the free row area | 5.50% of the rows, 9.8% of the free row area | own check `check-decap` |
| spare groups, one per 150 um square of logic | 218 groups, 16 cells taken | 218 groups over 179 squares of logic | 218 groups over 180 squares of logic | 218 groups over 180 squares of logic, all kept | 218 groups over 176 squares of logic | 125 groups over 103 squares of logic | own check `check-spares` |
| antennas, router DRC | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off antenna, routing |
| DRC (kit decks, with density) | clean but TM2.c (open) | clean but TM2.c (open) | clean but TM2.c (open) | clean but TM2.c (open) | clean but TM2.c (open) | clean but TM2.c (open) | sign-off drc |
| LVS | clean | clean | clean | clean | clean | clean | sign-off lvs |
| equivalence | equivalent to the patched RTL | equivalent to the grade's RTL | equivalent to release 2.0's RTL, scan_en and test_mode at 0 | equivalent to the patched RTL, scan_en and test_mode at 0 | equivalent to release 2.3's RTL, scan_en and test_mode at 0 | equivalent to the derivative's RTL | sign-off equiv, rtl; own check `eco-equiv`, `g150-equiv`, `g150lp-equiv`, `b4-equiv` |
| BIST in netlist simulation, 50,000 cycles | 15,422 cycles, 24 SRAMs | 15,422 cycles, 24 injected faults found | 15,422 cycles, 24 injected faults found on the gated netlist | 15,422 cycles, 24 injected faults found on the ECO's netlist | 15,422 cycles, 24 injected faults found | 15,422 cycles, 16 SRAMs, 16 injected faults found | sign-off gatesim; own check `g150-bist-netlist`, `g150lp-bist-faults`, `b4-bist-faults` |
| scan, chains of at most 1,000 (850 by design) | 16 chains, longest 468 | 16 chains, longest 482 | 16 chains, longest 482; all 90 gates' test enables on test_mode | 16 chains, longest 532, 82 new flops in them; all 94 gates' test enables on test_mode | 16 chains, longest 468; all 114 gates' test enables on test_mode | 8 chains, longest 593 | own check `scan-shift` on each, `b4-check_floorplan` |
| mutants, 26 of 30 and 14 of 20 | 22 of 30 (open), 17 of 20, register-file draw | 28 of 30, 19 of 20, all modules | 28 of 30, 19 of 20, all modules | 27 of 30, 19 of 20, all modules; the trim's own 21 of 21 | 28 of 30 (r17), 27 of 30 (r18), 19 of 20, all modules; the power patch's own 14 of 14 | 26 of 30, 18 of 20, all modules | sign-off mutants |
| coverage, 90% of lines and branches | 98.6%, 97.7% | 98.7%, 97.7% | 98.7%, 97.7% | 98.7%, 97.7% | 98.7%, 97.5% | 98.7%, 97.7% | sign-off coverage |
| core clock insertion at the slow corner | 2.36 to 2.63 ns | 2.42 to 2.78 ns (typical 1.54 to 1.79 ns) | 2.93 to 3.35 ns (typical 1.85 to 2.15 ns) | 2.73 to 3.35 ns (typical 1.78 to 2.15 ns); register clock skew 0.526 ns, over the own limit of 0.5 ns | 2.55 to 2.92 ns (typical 1.62 to 1.86 ns); register clock skew 0.090 ns | 2.13 to 2.35 ns (typical 1.37 to 1.53 ns) | own check `check-clocks` |
| cells | 38,849 logic cells at synthesis | 39,706 (41,223 with buffers and ties) | 36,148 (37,005 with buffers and ties) | 37,950 at sign-off (1,063 added by the ECO) | 36,669 (sign-off size) | 21,702 (22,516 with buffers and ties, estimate 25,000, at most 50,000) | sign-off size |
| flops | 7,227 (7,226 and the ECO's flag) | 7,457 | 7,457 | 7,539 (82 added) | 7,243 | 4,309 | synthesis report |
| peak power, workload at the steepest mesh, slow corner | 58.50 mW | 67.55 mW | 53.20 mW (goal at most 57.4 mW) | 65.52 mW with mixed trims (goal at most 57.4 mW, open); 53.58 mW on release 2.1's workload | 56.51 mW with mixed trims (goal at most 57.4 mW, met); 46.47 mW on release 2.1's workload; 65.75 mW on the active workload (release 2.2: 74.32 mW) | 35.70 mW | sign-off power, goals |
| clock power, clock gates | - | 19.44 mW, 12 gates of the RTL | 15.01 mW, 90 gates (78 from synthesis) | 15.17 mW, 94 gates (4 added) | 12.87 mW, 114 gates (20 of the RTL, 94 from synthesis) | -, 8 gates of the RTL | sign-off power; own check `g150lp-gate-test-enable` |
| the less steep mesh (review C2) | 75.63 mW on release 1.0 (r05) | 83.94 mW, drop 0.558% VDD | 69.29 mW, drop 0.473% VDD | not run | 61.87 mW, drop 0.438% (release 2.2: 70.59 mW) | not run | sign-off power and ir, `make less-steep-2.0`, `-2.1` |

## Releases

| version | commit | judged in | contents |
|---|---|---|---|
| 1.0 | d462452 | run r06 (repeated as r07 on 41371f8) | the frozen block, its flow and views |
| 1.1 | 452ed21 | run r08 | release 1.0 with STATUS bit 9 COUNT_WRAP as a metal-only ECO |
| 2.0 | 41645d3 | run r11 | the 150 MHz grade, pin for pin with release 1.1 |
| 3.0 | e9c2ade | run r13 | the four-beam derivative `spot_engine_b4`, in its own outline |
| 2.1 | a3d743d | run r15 | the 150 MHz grade with clock gates from synthesis, `spot_engine_150lp`, pin for pin with release 2.0 |
| 2.2 | e59c05a | run r16 | the beam trim, a functional ECO on release 2.1's final routed database, `spot_engine_trim`; commit 0b9fcbf adds two bench runs for the trim's own mutant check |
| 2.3 | a412065 | runs r17 and r18 | release 2.2's function built from RTL with a power patch, `spot_engine_150t`, pin for pin with release 2.2; judged on the main build at 4fdab8f (r17) and from a fresh clone of a412065, whose views equal run r17's manifest (r18) |
| 1.2 | cadbbfa | run r24 | release 1.1's function with the RTL repair, built from RTL, `spot_engine_130`, pin for pin with release 1.1 |
| 2.4 | cadbbfa | run r24 | release 2.3's function with the RTL repair, `spot_engine_150t`, pin for pin with releases 2.1 to 2.3 |
| 3.1 | 8e26e8a | run r24 | the four-beam derivative with the RTL repair, `spot_engine_b4`, in release 3.0's outline |

A clone may hold no tags, so this table is the record. Releases 1.2, 2.4
and 3.1 build the same views at 8e26e8a as at cadbbfa, and release 3.1's
at cadbbfa are those of its superseded layout. The current parts' layouts
before the stream error mend are those of commit 1e6fe01 (run r23), and
before the port gates of the repair were mended those of commits 93eb0a5
(1.2 and 2.4, runs r20 to r22) and 3d3060a (3.1, with its slew ECO, runs
r21 and r22). Releases 1.1, 2.2, 2.3 and 3.0 are rebuilt at commit
04b07e8, and so are the ECOs that no current build needs: the count-wrap
and beam-trim ECOs that made releases 1.1 and 2.2 (`eco/count_wrap`,
`eco/beam_trim`, `make build-1.1`, `make build-2.2`) and release 2.3's
fill ECO (`grade150t/fill_eco`, `make g150t-fill-eco`). They stay in the
tree, outside the build and CI. The later commits build releases 1.0, 2.0
and 2.1 and the current parts. Each release's build, configuration, own checks
and weaknesses are in [doc/releases.rst](doc/releases.rst).

## Open items

`signoff/pending` lists what is not met, each with its figure and reason:

* `spot_engine:drc:rule/TM2.c` and the same item of every later part, a
  `tool:` item. The kit's global TopMetal2 density rule (at least 25%) runs
  on a block whose locked limits leave TopMetal2 to the chip, and the
  sign-off command cannot leave a layer to the chip. The block's TopMetal2
  density is 0%, and every other density rule passes. `make
  check_floorplan` stands in: it fails if the placed design or the abstract
  draws anything on TopMetal2.
* `spot_engine_150t:goals:power_mw`, a miss: release 2.4 draws 63.24 mW on
  `workload_trim` at the slow corner against the locked goal of 57.4 mW
  (run r24; release 2.3: 56.51 mW). The RTL repair adds 1,326 registers,
  669 of them the strip side's pending-beat slots and registered beats,
  and sign-off's power rises by 1.92 mW of clock, 3.13 mW of sequential
  and 1.66 mW of combinational power (14.79, 32.53 and 11.09 mW). No power
  recovery was made for the repair.
* Own checks of the current parts in run r24: every own check passes (release 1.2 11 of 11,
  release 2.4 18 of 18, release 3.1 17 of 17). Release 2.4's
  `g150t-own-fill-timing`, listed in run r23 at +0.186 ns, reads +0.204 ns
  with the GDS fill on the new layout, over its own +0.2 ns target.

Items of the earlier releases, which stay as released:

* `spot_engine_eco:mutants:all`: release 1.1's draw caught 22 of 30 mutants,
  under the bar of 26 (control 17 of 20). Each of the eight survivors was
  shown to change nothing that the ports can show within the bench's limits
  (runs r08 and r09), and the bench is locked.
* `spot_engine_eco:goals:nets_rerouted`, a `tool:` item. The goal allows the
  41 nets that the ECO's plan routes again, and sign-off's frozen check
  counts 42. `make eco-nets` stands in: it compares the two releases' DEFs
  with the plan.

* `spot_engine_trim:goals:power_mw`: release 2.2 draws 65.52 mW on its
  workload with the trims at a mix from -8 to 7, against the goal of 57.4
  mW. Measured cause: a trim moves the steepest mesh's fraction off 255, so
  the residue runs through its whole range along the line while the code
  stays clamped, and the residue chain carries it to every beam; the
  precomputed residue choices rise from 5.27 to 11.36 mW. Release 2.3 takes
  it back (56.51 mW); release 2.2 stays as released.
* Own checks that fail and stay listed: release 2.2's `trim-layout-checks`
  (register clock skew 0.526 ns over 0.5 ns) and release 2.3's
  `g150t-own-fill-timing` (setup +0.136 ns with the GDS fill on the flow's
  copy of the extraction, under the own +0.2 ns target; the one end under it
  is `scan_out[6]`, which sign-off's extraction gives +0.663 ns). The fill
  ECO of run r18 (18 cells upsized) takes it to +0.2475 ns on a copy of the
  database; folding it into release 2.3 needs a whole run, a new manifest
  and a fresh-clone record, which are not made.
* Release 2.3's mutants: run r17's whole run drew 28 of 30 (19 of 20), and
  its release run and run r18's whole run 27 of 30 (survivor 5, the residue
  store's read bound, release 2.2's RTL, caught only in run r17's whole run); survivor 19 is
  the mesh capture's reset, which no read can show, since the capture loads
  before its first use; survivor 13 is a beam clock gate's enable stuck at
  1, which changes no port.
* Weakness found by reading the flow's logs: the layout tool's repair warns
  that switching neighbours could flip reset nets (release 2.3: 21 nets
  ahead of set or reset pins, the worst by 0.71 of the supply; releases
  2.0, 2.1 and 3.0: 5, 23 and 7 nets). Sign-off judges no crosstalk noise
  and no own check measures it (run r18).
* Weaknesses of the repair found by reasoning (Verification, Rule tests and
  the RTL repair): `core_entry` measures
  55 cycles in a zero-delay simulation, and about 58 are expected with
  timed clocks.
* Weaknesses of the current layouts (Releases, Releases 1.2, 2.4 and 3.1):
  a net whose pins lie on both sides of a residue row is led round it.
  Releases 2.4 and 3.1 hold the residue channel's density down, and
  release 3.1's build runs the slew ECO (`flow/slew_eco.tcl`) again for
  the nets still led round, whose own weaknesses are listed there; release
  1.2 has no such hold. Release 3.1's macro clock step picks a tap by
  arrival alone, and two of its SRAMs' clocks cross both residue rows.
* Weakness of the reset port tests found by reasoning: a mutant that takes
  BREADY (or RREADY) while `rst_reg_n` is low survives them, since the
  domain's own reset clears the response four core edges later and no port
  shows the difference.
* Release runs (`--release`) were not run on the layouts of runs r23 and
  r24; those of run r22, on the layouts before the port mend, ended
  SIGNOFF FAIL on their listed items alone.
* Not run: chip-level timing with the views.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs six chains
side by side and three steps after them, and ends with a line `N passed, N
failed, of M steps`; it has 47 steps since the current parts took the
place of releases 1.1, 2.2, 2.3 and 3.0 (Build and test, Continuous
integration). Run r24's clean clone of 8e26e8a passed 47 of 47 in 50
minutes on this machine (15 cores, 47 GB), beside the run's two sign-off
clones, and a clean clone of bf2d2a2 (documents added) in 33 minutes.
CI needs about 21 GB of free disk for its build folder; `make ci` prints the
free disk and memory first. One CI run of commit c6b21bb failed with chain
1 stopped inside the layout checks while the machine had 13 GB of disk
free, so a full disk is the likely cause (read from the figures, not
reproduced).

`make signoff` rebuilds every release, runs the whole sign-off runs of
releases 1.2, 2.4 and 3.1 (`CURRENT_PARTS`) one after another on 12 cores
each (`SIGNOFF_CORES`), with each run's log and peak memory in
`build/logs/`, then each part's own checks, views' manifest and
timing-model table (each whatever the others gave), compares releases
1.0, 2.0, 2.1 and the current parts with their manifests, and writes a line
for each check to `build/logs/signoff_summary.txt`. It needs 25 GB of free
memory, 12 free cores and about 31 GB of disk. In run r24 a fresh clone of
cadbbfa with `SIGNOFF_CORES=8` took 113 minutes with release 3.1's whole
run and own checks stopped (builds 22, the runs of releases 1.2 and 2.4
31 and 31 minutes at peaks of 25 and 24 GB, own checks 34), and a
fresh clone of 8e26e8a with `CURRENT_PARTS=3.1` took 53 minutes (release
3.1's run 22 minutes at a peak of 14 GB) and exited 0. Every release
equals its manifest in both.

The project needs these installed tools:

* the `signoff` command, which is the project's sign-off,
* the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step and with which version,
* OpenROAD (pictures), KLayout (GDS merge and fill), Verilator, Python 3 and
  the IHP SG13G2 PDK under `$PDK_ROOT`, with its flow platform under
  `$FLOW_HOME`; `.ci/run` installs make and Python 3 with apt-get where
  they are missing.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, requests that meet |
| [doc/releases.rst](doc/releases.rst) | each release: build, configuration, own checks, weaknesses |
| [doc/build.rst](doc/build.rst) | building, make targets, sign-off runs, CI |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review and the findings at closure |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for chip integration |
| [doc/verification.rst](doc/verification.rst) | bench runs, peak workload, mutants, netlist checks |
| [runs/runs.rst](runs/runs.rst) | the run table and each run's record |
