Integration notes
=================

``spot_engine`` is handed to chip integration as one hardened block with
these views, all written from the final database by ``make views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, filled
     - ``build/flow/views/spot_engine.gds``
   * - abstract
     - ``build/flow/views/spot_engine.lef``
   * - timing models
     - ``build/flow/views/spot_engine_{slow,typ,fast}.lib``
   * - netlist
     - ``build/flow/views/spot_engine.v``
   * - parasitics
     - ``build/flow/views/spot_engine_{slow,typ,fast}.spef``
   * - constraints
     - ``build/flow/views/spot_engine.sdc``

Placement at the top
--------------------

The block must keep its pins on the sides given in the specification (Spot
engine specification, Floorplan): strip stream west, pixel bus east, register
port, clocks and resets south, test pins north. Signals use Metal1 to Metal5
inside the block. The block's supply grid ends on TopMetal1, and TopMetal2
above it belongs to the chip. Each rail (VDD, VSS) has five TopMetal1 pins on
the north edge and five on the south edge, which the chip's TopMetal2 straps
must land on. The block's static drop is held to 1.6% at its peak workload,
which is 2% at 1.25 times peak power; the chip's own drop to the pins adds to
this, so the chip budget must leave room for both.

Clocks and resets
-----------------

``core_clk`` (130 MHz) feeds the block directly. The register clock is made
inside, and the AXI4-Lite master must run on ``reg_clk_out``. ``strip_clk``
(100 MHz) is asynchronous to both. The three resets are asynchronous inputs
and each resets its own domain only. At power-up all three must be asserted
together, with the clocks running, for at least 8 core cycles and 4 strip
cycles. ``rst_reg_n`` must stay low at least 4 reg_clk cycles.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's
registers, and the AXI4-Lite ports from ``reg_clk_out``:

.. list-table::
   :header-rows: 1

   * - interface
     - input and output delay
     - driver assumed
     - load assumed
   * - strip stream
     - 4.5 ns of 10.0 ns
     - sg13g2_buf_4
     - 10 fF
   * - pixel bus, valids, sweep start
     - 3.1 ns of 7.692 ns
     - sg13g2_buf_4
     - 15 fF
   * - AXI4-Lite, against reg_clk_out
     - 8.5 ns of 15.384 ns
     - sg13g2_buf_4
     - 20 fF
   * - test pins
     - half the shift period (20 ns of 40 ns)
     - sg13g2_buf_4
     - 10 fF

The source of the strip stream must raise ``strip_valid`` without waiting
for ``strip_ready``, because ready follows valid by one cycle.

Test
----

Scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) at 25 MHz on
``core_clk`` with ``test_mode`` and ``scan_en`` high. The last chain holds the
strip-domain flops. ``test_mode`` opens every clock gate, puts the strip and
register clock roots on ``core_clk`` and passes the reset pins straight to
the flops. In function and BIST both test pins must be 0. BIST is started from
the register port (interface document, CTRL) and overwrites the mesh.
