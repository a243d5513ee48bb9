Run r14: release 2.1, clock gates and closure
=============================================

Run r14 took release 2.0's RTL, unchanged, from a synthesis with clock gates
to a routed layout that passes every sign-off check but TM2.c and the record,
one cause at a time. Each layout ran the whole flow with ``THREADS=8`` in four
to five minutes, and each was judged by sign-off's power and slack (version
1.6d, about three minutes). The machine has 15 cores and 47 GB. Power is
sign-off's, at the peak workload's window at the slow corner; the tables by
class and register group come from ``scripts/power_table.py`` on each run's
power of each instance and its activity.

Release 2.0's power
-------------------

``signoff run signoff/spot_engine_150.toml --only power`` on release 2.0,
rebuilt to run r11's manifest, gave 67.553 mW, as recorded. By class:

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - release 2.0 (mW)
     - release 2.1, r14 (mW)
   * - flip-flops
     - 7,457
     - 36.241
     - 26.232
   * - clock gates
     - 12, 90
     - 0.083
     - 0.245
   * - clock tree buffers and inverters
     - 1,538, 1,813
     - 19.349
     - 14.757
   * - repair buffers and inverters
     - 13,150, 14,072
     - 5.421
     - 5.494
   * - buffers of synthesis
     - 6,156, 4,025
     - 0.269
     - 0.157
   * - hold delay cells
     - 759, 751
     - 0.299
     - 0.409
   * - SRAMs
     - 24
     - 4.814
     - 4.814
   * - logic
     - 26,541, 24,501
     - 1.074
     - 1.087
   * - total
     -
     - 67.553
     - 53.197

A flop draws about 4.9 uW whatever its data does. The enable duty of each
group, read from the netlist's hold path of each flop and the workload's
activity, confirmed the architecture's table: the window slots load at 3% a
slot, the mesh column terms at 1.6%, row and fy once a sweep, fetch_word and
strip_addr at 6%, the mesh capture registers at 6%. The 768 SRAM read
registers have no enable and draw 3.94 mW in both releases (review P1).

Synthesis gates nothing at first
--------------------------------

With the grade's functional constraints, synthesis inserted no gate at all
(0 bits in sets, "1 with a late or untimed enable"). The same synthesis of
one beam, or of eight beams with the core reset controller, gated 77 and 616
sets. The cause was the reset: every register's clear comes from a reset
synchronizer whose test bypass leads to a reset pin, and those pins carry
``set_max_delay`` and a hold false path, so synthesis takes every clear as
untimed and keeps each enable's multiplexer. Release 2.1's synthesis
constraints (``grade150lp/constraints/synth.sdc``) time the reset pins as
plain inputs of their clocks. The layout and sign-off keep the grade's
functional constraints.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - gates
     - power (mW)
     - clock (mW)
     - sequential (mW)
     - setup (ns)
     - hold (ns)
   * - release 2.0
     - 12
     - 67.553
     - 19.441
     - 36.242
     - +0.483
     - +0.119
   * - t1: every enable of 8 bits or more
     - 642
     - 61.411
     - 22.060
     - 26.393
     - +0.228
     - +0.100
   * - t2: registers loaded every cycle left out
     - 346
     - 54.906
     - 16.292
     - 26.312
     - +0.228
     - +0.108
   * - t3: the gates of one enable joined
     - 90
     - 53.306
     - 15.001
     - 26.280
     - +0.117
     - +0.101
   * - t4: sign-off's extraction after routing, setup repair and power recovery
     - 90
     - 53.197
     - 15.012
     - 26.233
     - +0.344
     - +0.101

t1 gated 4,746 bits with 630 gates of eight registers or fewer, and power
fell by 6.1 mW only, because clock power rose by 2.6 mW. Its table showed 296
gates with a duty of 1.000: the dither terms (``residue_choice``,
``carry_choice``, ``code_high``), the interpolated ``fraction``,
``position`` and ``accumulator`` and the beam's ``cycle`` count load in every
core cycle of the peak window, so their gates added 2.0 mW and saved nothing.
t2 leaves them out by name (``G150LP_GATE_EXCEPT``).

Synthesis splits an enable into gates of eight registers, so each of the 78
enables still had up to eight gates, each with a clock pin that toggles every
cycle. t3 joins the gates of one enable in the first floorplan hook and lets
the tree builder put a tree behind each, which took 1.6 mW more. Its worst
path was a slot gate's enable (``read_parity[1]`` to ``clockgate$_41``,
+0.117 ns), because the gate now sits ahead of its tree and the enable has
less than a period by that depth. The flow's last repair, on the platform's
extraction, had read +0.39 ns as its worst.

t4 reads wires as sign-off does once the layout is routed
(``signoff_wires``, below): the electrical stage then read a worst of +0.03
ns, repaired setup to a margin of 0.3 ns and made cells with spare
slack smaller (3,261 resized, 2,479 of them down), and sign-off read +0.344
ns against the flow's +0.32 ns. Power at the routed trial before repair
(``5_2_route``) was 53.054 mW, and after all repairs 53.197 mW.

Flow and sign-off on one database
---------------------------------

``make g150lp-wire-agreement WIRE_RUN=build/g150lp/signoff_t3`` times the
final database at the slow corner in func on three extractions and compares
the 200 worst setup endpoints of sign-off with it. The flow's timer on
sign-off's own parasitics reproduces sign-off's slack within 3 ps, so the
differences below are the extraction's alone.

.. list-table::
   :header-rows: 1

   * - extraction
     - worst setup (ns)
     - slack less sign-off's (ns)
     - slew over sign-off's
     - wire capacitance over sign-off's
   * - platform rules (stages before routing, release 2.0's repairs)
     - +0.401
     - mean +0.030, -0.040 to +0.489
     - mean 0.992, 0.890 to 1.051
     - total 0.940, per net median 0.981
   * - the kit's rules as sign-off sets them (release 2.1 after routing)
     - +0.261
     - mean -0.067, -0.196 to +0.018
     - mean 1.025, 1.000 to 1.145
     - total 1.053, per net median 1.099
   * - sign-off's parasitics
     - +0.343
     - mean -0.001, -0.003 to +0.002
     - 1.000
     - 1.000

The platform's rules read some paths up to 0.49 ns better than sign-off. The
flow's copy of sign-off's rules reads 5% more wire capacitance than sign-off's
extractor on the same rules and LEF via resistances (a process corner made
no difference), so it is pessimistic by 0.07 ns on average and never reads a
path more than 0.02 ns better than sign-off. Release 2.1 repairs on that copy.

Clock tree
----------

The tree has 1,813 buffers against 1,538 and draws 14.76 mW against 19.35.
The registers behind a closed gate and the leaf buffers behind it do not
toggle. Insertion delay grew by about 0.5 ns, because each joined gate has a
tree behind it and the free branches are balanced to the gated ones.

.. list-table::
   :header-rows: 1

   * - core clock registers
     - release 2.0 (r11 database)
     - release 2.1 (r14)
   * - slow corner
     - 2.419 to 2.781 ns, skew in a tree at most 0.248 ns
     - 2.925 to 3.348 ns, at most 0.421 ns
   * - typical corner
     - 1.543 to 1.787 ns
     - 1.846 to 2.147 ns
   * - fast corner
     - 1.046 to 1.208 ns
     - 1.229 to 1.469 ns

The SRAM clock pins still arrive ahead of their read registers
(``g150lp-macro-clocks``). The worst setup paths at sign-off carry no hold
delay cell below +0.748 ns.

First whole sign-off
--------------------

``signoff run signoff/spot_engine_150lp.toml`` on t4 (``-j 6``, 31 minutes)
ended SIGNOFF FAIL with 29 passed. It failed drc on TM2.c alone (TopMetal2
0.00%, every other density passing) and record, for which runs/signoff.csv
had no row yet. TM2.c was added to the pending list, as for every part.
Mutants caught 28 of 30 and 19 of 20, as on release 2.0's RTL; the
equivalent mutant of the residue store's compare (``next_position[6]``) was
proved in 0.99 s of the prover, and no proof step took more than 2.67 s
against the per-proof CPU limit of 20 s.

Release 2.1 then ran every own check on t4: test enables (90 gates, every one
on test_mode; the check fails on the synthesized netlist), abstract equal to
release 2.0's, floorplan, layout checks, macro clocks, fill timing, scan shift
(16 chains, longest 482), four-state, BIST on the netlists (15,422 cycles),
BIST with a fault in each of the 24 SRAMs (each found by its own fail bit),
equivalence (EQUIVALENT, 6 s) and idle power (5.4%). The layout checks first
failed because the clock check did not know the new gates as part of a tree;
it now follows a synthesis gate to the tree that clocks it.

The less steep mesh
-------------------

``make less-steep-2.0 less-steep-2.1`` runs the same workload on a copy of
the cases whose mesh changes sign from row r to row r + 1.

.. list-table::
   :header-rows: 1

   * - mesh
     - release 2.0 (mW)
     - release 2.1 (mW)
     - drop VDD, VSS, release 2.1
   * - steepest (the requirements' peak)
     - 67.553
     - 53.197
     - 0.355%, 0.288%
   * - less steep
     - 83.944
     - 69.288
     - 0.473%, 0.466%

The less steep mesh draws 24% more on release 2.0 and 30% more on release
2.1, and the recovery saves 14.7 mW on it.

Not done
--------

The mesh capture registers (128 flops, 0.66 mW) and the register file's
fields (0.50 mW) got no gates from synthesis, and no RTL patch was made,
since the goal was met without them. The clock tree's depth was not cut.
