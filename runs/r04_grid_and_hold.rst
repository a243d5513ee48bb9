Supply grid stacks and hold at the slow corner
==============================================

Sign-off's static drop was 5.01% on VDD (54.1 mV) and 3.60% on VSS at
48.9 mW, against 1.6%. The drop lay along single rows: every rail that runs
under a core Metal5 stripe of its own net was at 17 to 54 mV, while the rows
beside it were at about 1 mV. The grid builder gives such a rail no via stack
at the TopMetal1 straps, because the stripe already reaches TopMetal1 there,
and joins rail and stripe with one via over their whole overlap. That via is
capped at four cuts like the others, so a rail of up to 2,570 um hung on one
four-cut stack in its middle. The grid stage now puts the straps' four-cut
stack under every TopMetal1 strap and trunk of the rail's net that crosses the
stripe, 899 stacks in all. The tap positions and ``[power]`` sources are
unchanged. What drop is left is spread over the east zone, which lies furthest
from the north and south taps.

The hold misses into the SRAMs (-0.568 ns slow, -0.226 ns fast) came from
the flow check, not from the layout. The extraction there never reached
timing, so slack was computed with no wires at all; with the extracted wires
the same path met by 0.48 ns. Timing with both corners in one session gave the
same slack per corner as one corner alone, apart from 13 ps at the fast
corner on ports whose budget counts from the tree's mean arrival. Extracted
wires now reach timing through a SPEF that is read back, in the flow check,
the ECO stage, the timing, clock and power reports and the hand-off views.
The ECO stage therefore repairs on the routed wires instead of placement
estimates.

Three more faults showed on the way:

* A scan chain hopped from the register clock divider into the first stage of
  the register reset synchronizer. The capture clock starts at the divider's
  own output, so hold missed by 0.65 ns. Flops that launch a generated clock
  now end their chain.
* The tree builder moved the clock gates after placement had built the
  ``test_mode`` tree, and one inverter was left driving three test enables
  about 1.7 mm apart (1.22 ns at sign-off). The clock-tree stage repairs the
  test nets again with the ports free.
* A hold buffer from the ECO stage drove a 200 um net at 1.16 ns. The ECO's
  electrical repair now runs after hold repair, with 25% slew and 15%
  capacitance margin, since sign-off's extraction reads up to a quarter more
  slew at the end of long nets. A second hold pass restores the margin that
  its resizing takes.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off drop, VDD
     - 5.01% (54.1 mV)
     - 0.36% (3.88 mV)
   * - sign-off drop, VSS
     - 3.60%
     - 0.33% (3.59 mV)
   * - flow check hold, slow / fast (func, bist)
     - -0.568 / -0.226 ns
     - 0.306 / 0.106 ns
   * - flow check hold, slow / fast (shift)
     - -0.568 / -0.226 ns
     - 0.173 / 0.044 ns
   * - flow check setup, slow / fast (func, bist)
     - 1.381 / 3.225 ns (no wires)
     - 0.541 / 2.700 ns
   * - sign-off hold, slow / typ / fast (func)
     - 0.176 / 0.142 / 0.043 ns
     - 0.313 / 0.177 / 0.098 ns
   * - sign-off hold, fast (shift)
     - 0.010 ns
     - 0.030 ns
   * - sign-off setup, slow (func)
     - -0.32 ns (``strip_beam[1]``)
     - 0.537 ns
   * - sign-off slew and capacitance
     - 30 pins over 0.75 ns, 77.75 fF on ``B_DOUT[22]``
     - 0 pins over (0.651 ns, 54.3 fF)
   * - router violations, global route overflow
     - 0, 0
     - 0, 0

The "before" sign-off slack figures come from the previous layout, where the
``strip_beam[1]`` path to ``u_strip_fill.error_request`` missed by 0.32 ns.
In this layout it meets with 2.46 ns at the slow corner, so no change of the
RTL was needed. Shift-mode hold at the fast corner is the thinnest figure
(30 ps at sign-off, on a scan path into ``u_mbist.step``), since the ECO
stage repairs hold in the functional mode only. The route repair stage still
takes back its own round (DPL-0002), so the ECO stage does all repairs on
routed wires. The drop was checked by sign-off's power and drop checks alone.

The flow check that showed the false hold misses timed the final database
one corner at a time and repeated checks that the sign-off command makes. It
was removed after this run; CI runs the sign-off command's own layout and
timing checks on the routed design instead.
