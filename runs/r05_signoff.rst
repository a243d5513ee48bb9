Whole sign-off run at RTL freeze
================================

The frozen RTL was rebuilt from synthesis to the filled GDS and hand-off
views (``make views fill``, 4 minutes 39 seconds on 8 threads), and the whole
sign-off was run on it with ``--record`` (build/signoff/spot_engine, 38
minutes, 32 of them in the drc check with the kit's extra rules). It ended
SIGNOFF OPEN: 28 checks passed and one item is open.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  drc          3 of 4 items passed, 1938 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]
   SIGNOFF OPEN spot_engine (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r05
   * - setup slack (worst mode and corner)
     - 0.940 ns
     - 0.449 ns
   * - hold slack (shift, fast corner)
     - -0.021 ns
     - 0.015 ns
   * - static drop, worst rail
     - 5.01%
     - 0.37% (3.95 mV at 49.7 mW)
   * - slew and capacitance items
     - 25 of 28
     - 28 of 28
   * - drc items
     - 3 of 11
     - 3 of 4 (TM2.c open)
   * - placed cells (no fill, decap or tap)
     - 57,645
     - 60,842
   * - spare groups
     - 124
     - 218

Setup slack is lower than in r03 because the ECO stage now repairs on
extracted wires and the hold buffers into the SRAMs sit on real wire delays.
The thinnest figure is hold in the shift mode at the fast corner (15 ps, on a
scan path), since the ECO stage repairs hold in the functional mode only.

The project's own checks passed on the same build: utilization 62.43% at
the freeze placement (65.84% after the tree and repairs, as sign-off counts
it), decap 5.50% of the rows, a spare group in each of the 181 squares of
logic, clock skew within 0.19 ns in every gated tree, idle standard-cell power
2.8% of the workload's, scan shift through all 16 chains, the four-state
power-up, BIST on all 24 SRAMs in 15,422 cycles on the synthesized and
routed netlists, and equivalence of the final netlist with the RTL.

TM2.c stays open: the kit asks for 25% TopMetal2 over the die, but
TopMetal2 belongs to the chip, so the block draws none.

The Activ and metal fill is added to the GDS alone, so sign-off's extraction
does not see it. The ``fill-timing`` check adds the 397,409 metal fill tiles
of the GDS to the database and extracts again:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup without, with fill (ns)
     - hold without, with fill (ns)
   * - func and bist, slow
     - 0.741, 0.684
     - 0.325, 0.292
   * - func and bist, fast
     - 2.804, 2.795
     - 0.127, 0.128
   * - shift, slow
     - 10.421, 10.280
     - 0.168, 0.170
   * - shift, fast
     - 15.251, 15.196
     - 0.051, 0.050

Wire capacitance rises from 733.6 pF to 750.8 pF (2.35%). The flow's
extraction reads less than sign-off's, so the absolute figures sit above
sign-off's; the change that fill makes is the result.
