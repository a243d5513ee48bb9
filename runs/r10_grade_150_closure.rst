Run r10: the 150 MHz grade, trial and closure by path class
===========================================================

Run r10 took release 1.1's RTL through the 150 MHz grade's constraints, read
the slack of each path class of the plan (architecture, The 150 MHz speed
grade, Timing at 150 MHz), and closed the grade one cause at a time. Every
layout ran the whole flow with ``THREADS=8`` in about two minutes, so each
step was judged on the routed design with sign-off's slack and electrical
checks (version 1.6d, about 90 s) as well as at placement. Class slack comes
from ``make g150-endpoint-classes`` (``flow/endpoint_slack.tcl`` and
``scripts/path_classes.py``), at the slow corner in func. The bist mode's
tables equal func's in every step, because the worst path of each class is
timed in both modes.

Trial
-----

Release 1.1's RTL with the grade's design file and constraints and the
released flow, pins as released:

.. list-table::
   :header-rows: 1

   * - path class
     - plan at 150 MHz as built
     - trial, placement
     - trial, routed (flow's view)
   * - core reset release (recovery)
     - +0.03
     - +0.619
     - +0.844
   * - mbist expected word to fail flag
     - -0.55
     - -0.258
     - +0.604
   * - residue_store position to res_in
     - -0.29
     - +1.154
     - +1.102
   * - strip SRAM B_DOUT to read register
     - -0.25
     - -0.452 (17 endpoints under 0)
     - +0.132
   * - mbist data to BIST_DIN
     - -0.15
     - +0.629
     - +0.569
   * - residue SRAM DOUT to read register
     - -0.12
     - +0.124
     - +0.216
   * - mesh_interp step to position and accumulator
     - -0.02
     - -0.253
     - +0.106
   * - mesh_interp column terms
     - 
     - -0.100
     - +0.250
   * - bit_window cycle to window
     - +0.08
     - +0.004
     - +0.704
   * - dither residue loop
     - 
     - +0.037
     - +0.687

Sign-off timed the routed trial at setup +0.007 ns and hold +0.098 ns. The
flow's repair closes most classes after placement, but with no margin, and
the flow's extraction reads the long mbist nets about 0.4 ns kinder than
sign-off's.

Steps
-----

Each row is the whole flow with the change in, judged by sign-off's slack
and electrical checks.

.. list-table::
   :header-rows: 1

   * - step
     - what changed
     - class figure (flow's view, routed)
     - sign-off setup / hold (ns)
   * - trial
     - release 1.1's RTL and flow
     - strip read +0.132
     - +0.007 / +0.098
   * - read registers held
     - 768 SRAM read registers placed by query beside their DOUT pins (at
       most 45 um) and held before global placement; spares kept off them
     - strip read +0.395, residue read +0.472
     - -0.045 / +0.097 (mbist compare)
   * - reset tree
     - the 35-buffer chain of the core reset replaced by a placed tree,
       eight loads a buffer low and four above, held from repair
     - reset release out of the classes (over +1.5)
     - +0.236 / +0.103
   * - macro clocks
     - every SRAM's clock pins on a new buffer higher in its branch, lead
       0.17 to 0.59 ns over the read registers
     - strip read +0.699, residue read +0.829
     - +0.031 / +0.090 (mbist compare, placement moved)
   * - RTL patches 10 to 40, synthesis with the shared constraints,
       electrical repair after test-mode hold
     - BIST clocks on the beam clock, two-cycle March compare, mbist data
       register per SRAM, three times the step in mesh_interp
     - every class over +0.47 after the tree's repair
     - +0.483 / +0.119, electrical 28 of 28

In the first whole sign-off of the grade (RTL patch 10 only) every check
passed but three. TM2.c failed as in both releases, the record check had no
rows yet, and electrical found two pins at 0.825 ns against 0.75: a shift-mode
hold buffer (``sg13g2_buf_1``) at the south ports drove 230 um of wire. The
hold stages of the test modes now end with the electrical repair and a hold
pass, as the functional ECO stage already did.

The RTL patches
---------------

Each patch was measured at placement on its own build folder, in func and
bist (equal), with the bench (24 runs, both simulators) passing at every
step. Placement moves a class by up to about 0.4 ns from run to run, so only
the target class of each patch is read.

.. list-table::
   :header-rows: 1

   * - patch
     - class
     - before
     - after
     - cells (flops)
   * - 10_bist_clock
     - strip B_DOUT in bist, after the tree
     - +0.401 (B_BIST_CLK 0.04 to 0.31 ns after B_CLK)
     - +0.574 (the pins on one net)
     - 40,849 (7,227)
   * - 20_mbist_compare
     - mbist expected word to fail flag
     - -1.550
     - none under +1.5
     - 40,686 (7,287)
   * - 30_mesh_adder
     - mesh_interp step to position
     - -0.847 (median of the beams -0.258)
     - +0.004 (median +0.134)
     - 41,543 (7,439)
   * - 40_mbist_data
     - mbist data to BIST_DIN
     - -0.290
     - +0.955
     - 41,741 (7,457)

A carry-save or prefix form of the mesh adder helped the column terms too
(median about +0.23) but cost 2,100 to 2,600 cells, so it was left out. A
registered copy of the core reset per region was tried on a scratch copy and
not taken: it delays assertion and release by one core cycle, and the
register port's first access after the release then meets the bench's limit
of four register cycles exactly, where the placed tree keeps the release's
recovery slack over 1.4 ns without a change of function.

Synthesis of the grade had run without the shared constraint files that its
``func.sdc`` sources (seven SDC-002 warnings), because the synthesizer reads
only from folders opened to it. With ``constraints`` opened, the column
terms went from -0.381 to -0.000 ns at placement and the netlist lost 518
cells.

Placement and RTL freeze
------------------------

With all four patches, placement before timing repair leaves bit_window's
cycle-to-window paths at -0.706 ns (25 endpoints) and the residue position
at -0.180 ns; after the tree and its repair (stage ``4_cts``) every class is
at least +0.470 ns, 7% of the period. The RTL is frozen there (Releases,
Release 2.0, RTL freeze).

Clock insertion
---------------

At the slow corner the core clock's trees reach their registers at 2.7 to
2.9 ns after the tree's own stage in this run's builds, and at 2.42 to
2.78 ns in the finished layout of run r11, against 2.36 to 2.63 ns in release
1.1. The held read registers widen each beam's tree along its 700 um SRAM
row, the likeliest cause of the difference, which was not measured apart.
A tree built with ``-no_insertion_delay``, which does not balance the branches behind the
clock gates against the rest, brought the beams to 1.9 to 2.1 ns but left
the ungated core registers at 0.8 ns and mbist at 1.6 ns, 1.2 ns of skew
between trees that exchange data, so it was not taken. What limits the
insertion is the core clock's pin on the south edge, 1.9 mm from the
northern beams, the fanout limit of 8 (four levels below each gate for 740
registers), and the balancing of the gated branches against the ungated
ones.
