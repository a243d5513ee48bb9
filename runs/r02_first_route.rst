First routed run on the frozen outline
======================================

The outline was derived from 62% utilization (cells with scan flops plus
macros over the core) and frozen: die 2,600.64 x 1,950.48 um, 5.07 mm2,
61.7% at RTL freeze. The run went through clock trees, routing, the ECO
stage, fill and the GDS in about 2.5 minutes after synthesis.

Two faults of the grid were found and fixed on the way:

* The grid builder stopped with PDN-0179 when core Metal5 stripes lay
  between rails or over a rail of the other net, because the stripe took
  the Metal5 pads of the rails' via stacks. Each stripe is now centred on a
  rail of its own net.
* Full-width via stacks under the TopMetal1 straps closed about a fifth of
  the vertical Metal2 and Metal4 tracks. Capping them at 4 cuts took global
  routing overflow from 57,000 to 4,500, and the remaining changes to 0.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - other
   * - clock trees
     - -1.00
     - -3.00
     - -1.11
     - 1,590 clock buffers
   * - global route
     - -1.02
     - -3.05
     - -1.07
     - overflow 0
   * - ECO
     - -1.02
     - -3.07
     - -1.06
     - 0 router violations, 0 antennas

Every negative figure was the AXI ready outputs: the ready terms still
included the core-clock stop beside its registered copy. Sign-off's slack
check agreed (output setup -1.02 ns, output hold -1.15 ns). The ready
outputs now use the registered copy alone. Sign-off's electrical check also
showed 30 clock-gate test pins over the slew limit on the ``test_mode``
fanout, which the flow left unbuffered under case analysis.
