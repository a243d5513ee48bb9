Trial placement on the first outline
====================================

The first full-size netlist (40,458 cells, 7,228 flops, 24 SRAMs) was placed
on the first outline of the plan, a 3,028 x 2,271 um die, at 47.1%
utilization. Timing was read with ideal clocks at the slow corner with the
derates and uncertainty in.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - func
     - -2.08
     - -6.32
     - -0.56
   * - bist
     - -2.08
     - -6.32
     - -0.56

The three worst paths ran from ``u_core_reset_ctrl.stop``, a core-clock
register, through logic alone to ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready``. Against ``reg_clk_out`` and its 8.5 ns output budget, a
launch at the core edge in the middle of a register cycle leaves
7.692 - 8.5 ns before any wire, so no layout can meet it. The register port
was changed to register the stop on reg_clk and drive its ready outputs from
that register (the first change removed the path only in part; the routed
run below found the rest). The worst path left to layout was
``u_mbist.expected`` to ``u_mbist.fail`` at -0.115 ns.

Global routing of this placement overflowed in 44 gcells, 42 of them
vertical where wires crossed the top edge of the beam 7 row. Two nets broke
the slew limit before a 0.75 ns maximum transition was set in the
constraints.
