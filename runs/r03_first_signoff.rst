First whole sign-off run
========================

The first whole run of the sign-off command was made on the routed, filled
layout of run r02 with the AXI ready fix in (``signoff run
signoff/spot_engine.toml``, build/signoff/spot_engine). It passed 23 checks
and failed seven:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    6 of 9 items passed
   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 30 pins over; worst _35610_/A2 1.261 ns (at most 0.75)
   FAIL  slack        62 of 63 items passed
           fail hold/shift/fast_1p32V_m40C: -0.021189 ns (at least 0), s_axi_rready to u_reg_file.u_axi_lite_slave.s_axi_rvalid
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0108 % (at most 1.6), 54.1 mV at hold22721 (2584.29, 986.412)
           fail drop/VSS: 3.5952 % (at most 1.6), 38.8 mV at hold23614 (2584.28, 589.467)
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 11 items passed
           fail rule/AFil.g, M1.j, M2.j, M3.j (global density), M1Fil.h, M2Fil.h, M3Fil.h (800 um windows), TM2.c

Bench, coverage, mutants, gate simulation, equivalence, the RTL check,
placement, routing, antennas, power, clocks and LVS passed.

* Structure: the always-OKAY responses and the address, data and strobe bits
  that no register reads were not listed. They now are, with their reason.
* Crossings: the error acknowledge from the core back to the strip side was
  listed under a net name that matched no register. The entry now names the
  synchronizer's source.
* Electrical: the ``test_mode`` fanout to the clock gates' test enables was
  left unbuffered under case analysis (fixed in run r04).
* Drop: rails under the Metal5 stripes hung on one via stack each (fixed in
  run r04).
* DRC: only density rules failed. The merged GDS had the flow's metal fill
  but too little in the east zone, and no Activ fill. TM2.c asks for 25%
  TopMetal2 over the die, but TopMetal2 belongs to the chip and the block
  draws none, so that rule can only be met at chip level.

The drc check took 33 minutes of the run, most of it in the kit's extra
rules.
