Spot engine specification
=========================

The spot engine is the pixel back end of a polygon-scanner laser direct
imager's head controller. It drives eight laser beams, and each beam writes
one scan line per sweep, so a sweep prints eight lines. The engine does not
resample the bitmap. It moves each spot along the scan instead: for pixel x
of line L it adds an offset d(x, L), interpolated bilinearly from a
distortion mesh, reads the bitmap bit at floor(x + d) and turns the fraction
of x + d into a 4-bit edge-delay code. The rounding residue of each pixel is
diffused to its right-hand neighbour and to the same pixel of the next line.

A beam retires 4 pixels per core cycle, so an 8,192-pixel line takes 2,048
cycles. The block is one flat level, ``spot_engine``, in IHP SG13G2 at
130 MHz, with 24 SRAM macros. The port and register view is given in the
interface document (Spot engine interface).

Function
--------

Lines and sweeps
~~~~~~~~~~~~~~~~

Beam b of sweep n prints line L = LINE_START + B n + b, where B is the beam
count (8, or 4 in the four-beam derivative), n counts the sweeps since RUN
rose (the first is n = 0) and LINE_START is a register. L is
15 bits wide and wraps modulo 32,768. A line holds 8,192 pixels, x = 0 to
8,191, and 8,192 bitmap bits, delivered by the strip stream.

Mesh
~~~~

The mesh holds 124 rows of 33 nodes. Node N[r][c] is a signed 8.8 fixed-point
offset in pixels (16 bits, plus or minus 128 pixels). Rows are 256 lines apart
and columns 256 pixels apart. For line L the row index and row fraction are:

* ``r = L >> 8`` and ``fy = L & 255`` when ``L >> 8`` is at most 122,
* ``r = 122`` and ``fy = 255`` otherwise (lines below the mesh use its last
  interval).

For each column c = 0 to 32 the column value is::

    C[c] = N[r][c] + ((fy * (N[r+1][c] - N[r][c])) >>> 8)

with the difference taken at 17 bits, the product at 26 bits and ``>>>`` an
arithmetic shift (rounding towards minus infinity). C[c] is kept at 17 bits
signed in units of 1/256 pixel.

Inside column cell c (pixels x = 256 c to 256 c + 255) the offset is::

    D(x) = C[c] * 256 + (x - 256 c) * (C[c+1] - C[c])

in units of 1/65,536 pixel, which is exact: D reaches C[c+1] * 256 at the
start of the next cell. The hardware keeps D in an accumulator that starts at
C[c] * 256 and adds the slope S = C[c+1] - C[c] once per pixel (4 S per
cycle, and S, 2 S, 3 S for the other three pixels of a group).

Source position
~~~~~~~~~~~~~~~

The source position of pixel x, in units of 1/256 pixel, is::

    P(x) = 256 x + (D(x) >>> 8)

Its integer part ``s = P >>> 8`` selects the bitmap bit, and its fraction
``f = P & 255`` feeds the dither. The bit is ``bit = line[s]`` for s in 0 to
8,191 and 0 for any s outside that range.

Because adjacent nodes differ by less than 256 pixels, the slope is below
one pixel per pixel in magnitude, so s never decreases along a line and
advances by 0 to 8 within one 4-pixel group.

Dither
~~~~~~

Each pixel has a residue e, a signed 4-bit value (-8 to 7). The residue of
pixel x on line L is passed on in two parts, which add up to e exactly:

* right-hand part ``eh(e) = e >>> 1`` to pixel x + 1 of line L,
* lower part ``ev(e) = e - (e >>> 1)`` to pixel x of line L + 1.

The value of pixel x is::

    v = f + ev(e_up) + eh(e_left)

where e_up is the residue of pixel x on the line above and e_left that of
pixel x - 1 on the same line. e_left is 0 for x = 0. v lies in -8 to 262 and
is held at 10 bits signed. The code and the new residue are::

    code = clamp((v + 8) >> 4, 0, 15)     (round half up, then clamp)
    e    = sat4(v - 16 * code)            (saturate to -8 .. 7)

Line above
~~~~~~~~~~

For beam b > 0, the line above is beam b - 1's line of the same sweep. For
beam 0 it is beam 7's line of the previous sweep, kept in the residue store.
e_up is 0 for every pixel of beam 0 in the first sweep after any of these:
RUN rises, the core domain leaves reset, or a BIST run ends.

Output
~~~~~~

Each pixel leaves as a 5-bit symbol {bit, code[3:0]}. Lane b of ``pix_data``
carries beam b: bits 20 b + 19 to 20 b, with pixel k of the group (x = 4 g + k)
at bits 20 b + 5 k + 4 to 20 b + 5 k. ``pix_valid[b]`` is high in each cycle in
which lane b carries a group. Within a sweep, lane b carries groups g = 0 to
2,047 in order on 2,048 consecutive cycles, and lane b + 1 carries group g
exactly 4 cycles after lane b. ``pix_sweep_start`` is high in the cycle in
which lane 0 carries group 0 of a sweep.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit (module)
     - clock
     - job
   * - ``strip_fill``
     - strip_clk, own root gate
     - accepts the strip stream and writes each beam's strip buffers
   * - ``beam`` (x8), holding ``mesh_interp``, ``bit_window``, ``dither``
     - core_clk through the beam's root gate
     - one line per sweep, 4 pixels per cycle
   * - ``residue_store``
     - core_clk, own root gate
     - keeps beam 7's residues for beam 0 of the next sweep
   * - ``mesh_store``
     - core_clk, own root gate
     - mesh SRAMs, shared reader for the beams, register-port access
   * - ``out_format``
     - lane b on beam b's gated clock
     - registers the pixel bus, beam valids and sweep start
   * - ``sweep_seq``
     - core_clk
     - starts sweeps, staggers beams, drives the clock-gate enables, runs the
       core side of the buffer link
   * - ``core_reset_ctrl``
     - core_clk
     - sequences core reset entry against the register port and strip port
   * - ``reg_file`` with ``axi_lite_slave``
     - reg_clk
     - AXI4-Lite slave, control and status, mesh access, BIST control
   * - ``mbist``
     - core_clk, own root gate
     - March C- on all 24 SRAMs through their BIST ports
   * - wrappers ``sram_2p_256x32``, ``sram_1p_512x32``, ``clock_gate``,
       ``clock_mux``, ``clock_div2``, ``sync_2ff``, ``reset_sync``
     -
     - the only modules that name kit cells or macros

``BEAMS`` (4 to 8, default 8) is the top-level sizing parameter. In the
eight-beam releases the ports keep eight lanes, and lanes of missing beams
are tied low. In the four-beam derivative the lanes, the strip beam tag and
the scan chains follow the beam count (Four-beam derivative).

Beam pipeline
~~~~~~~~~~~~~

A beam is started by a one-cycle ``start`` pulse from ``sweep_seq``, which
gives beam b its pulse exactly 4 b cycles after beam 0's. Every beam has the
same fixed latency from ``start`` to its first output group, so the 4-cycle
stagger holds at every stage. A beam never stalls inside a line.

1. ``mesh_interp`` requests two mesh columns at start (C[0] and C[1]) and one
   column in every later 64-cycle cell, two columns ahead of use. Each request
   returns N[r][c] and N[r+1][c]. One pipelined 17 x 9 multiplier per beam
   forms C[c]. The accumulator and three adders give D for the four pixels of
   each cycle, and the position stage forms P.
2. ``bit_window`` keeps at least 128 bits of the line around the current
   positions, loaded as 64-bit words from the beam's SRAM pair, and selects the
   four bits. A 64-bit read is needed at most once every 8 cycles, so reads are
   issued well ahead of use.
3. ``dither`` precompute stage: for each pixel k it forms
   a_k = f_k + ev(e_up_k), and for each of the eight possible values of
   eh(e_left) (-4 to 3) the pair (code, e) of v = a_k + eh(e_left).
4. ``dither`` loop stage: four chained 8-to-1 selections, each steered by the
   residue of the pixel before, give the four codes and residues of the group.
   This is the only single-cycle loop in the design.
5. ``out_format`` registers the lane.

Residue link
~~~~~~~~~~~~

Beam b + 1 precomputes group g 3 cycles after beam b's loop register has
loaded group g's residues. The path from beam b's loop register to beam
b + 1's precompute register therefore holds exactly two registers: one link
register placed between the two bands and one input register inside beam
b + 1. Beam 7's residues go to ``residue_store``, which presents them to
beam 0 one sweep later with the same timing as a link from a beam started 4
cycles before beam 0.

Memories
--------

All SRAMs are kit macros behind wrappers, with ``A_DLY`` and ``B_DLY`` tied
to 1.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - strip buffers
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 16
     - two per beam, even and odd 32-bit words of the line. Addresses 0 to 127
       are half 0 and 128 to 255 half 1. Port A writes on strip_clk, port B
       reads on core_clk.
   * - residues
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 8,192 residues of 4 bits. Word w holds groups 2 w (bits 15 to 0) and
       2 w + 1 (bits 31 to 16), residue of pixel k of a group at bits 4 k + 3
       to 4 k. Word w is in SRAM w mod 4 at address w >> 2. Port A writes,
       port B reads, both on core_clk.
   * - mesh
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - row r in SRAM r mod 4. Node n = (r >> 2) * 33 + c of that SRAM is at
       address n >> 1, bits 15 to 0 for even n and 31 to 16 for odd n.

Strip buffer layout
~~~~~~~~~~~~~~~~~~~

Beat i (0 to 127) of a line holds bitmap bits 64 i to 64 i + 63, with bit
64 i + j on ``strip_data[j]``. Bits 31 to 0 go to the beam's even SRAM and
bits 63 to 32 to its odd SRAM, both at address {half, i}. Both SRAMs are
written in the same cycle, which is needed because the stream delivers 64
bits per strip cycle.

Read timing
~~~~~~~~~~~

At the slow corner the two-port macro's clock-to-output is 5.39 ns and the
single-port macro's 6.45 ns, against a 7.692 ns period.

* Two-port read data is captured by a register at the macro's pins, with no
  logic in between, one cycle after the read edge.
* A mesh read is a two-cycle access. The macro's enable is high for the read
  edge only, no access is made at the next edge, so DOUT holds, and an enabled
  capture register loads DOUT at the second edge after the read edge. The
  constraints give only this path a multicycle of 2. A testbench assertion
  checks that the macro sees no access at the middle edge and that the
  capture register loads only at the second edge.

Memory access rules
~~~~~~~~~~~~~~~~~~~

* Beam mesh requests come at least 2 cycles apart by construction (a beam's
  two start requests are 2 cycles apart and beams start 4 cycles apart), and
  are served with a fixed latency. A register-port mesh access waits for an
  edge at which it cannot delay a beam read and does not fall on the middle
  edge of one. Slots are free per SRAM. At a sweep start the beams' column
  requests come every 2 cycles for about 32 cycles on the two SRAMs of rows r
  and r + 1, so an access to those SRAMs can wait up to 40 cycles there, and
  waits at most 16 cycles elsewhere in a sweep.
* A mesh node written during a sweep is seen by a beam request that reaches
  the SRAM after the write, and not by one that reached it before. Which of
  the two a given beam gets is free.
* Residue reads of a sweep come at least 2,000 cycles after the writes of the
  same word in the sweep before, and never meet a write to the same word in one
  cycle.
* The strip SRAMs are written only through port A and read only through
  port B, in function and in BIST. Port A's outputs are left open, because the
  kit's model times A_DOUT from A_CLK, which is strip_clk.

Buffer link
~~~~~~~~~~~

Each beam's pair of SRAMs holds two buffer halves. Each half has a full toggle
in the strip domain and a free toggle in the core domain. A half is full when
the two differ. strip_fill flips the full toggle when it has written a line's
last beat into the half, and the core flips the free toggle when the sweep
that printed the half ends. Each toggle crosses through a ``sync_2ff``.

A sweep starts when RUN is 1, the link is in service, the next half of every
beam is full and at least 2,048 core cycles have passed since the last
sweep started. Each beam takes its next start while the last 18 groups of
its previous line are still in its pipeline, so the lanes of consecutive
sweeps run back to back. The next half alternates 0, 1, 0, and so on, from
half 0 after each link resynchronisation. The halves are freed in that
order, each when the last beam of the sweep that printed it has sent its
last group.

A half counts as full only when its synchronised toggle has read full for
two core cycles, and no sweep starts in a cycle in which ``link_held`` is
seen. A strip reset clears the full toggles and raises ``link_held`` at one
instant, and the two synchronisers resolve at most one edge apart, so a
cleared toggle is never taken as full before ``link_held`` stops the launch.

The link is taken out of service and resynchronised with two level signals,
each crossing through a ``sync_2ff``:

* ``link_hold`` (core to strip): the core asks the strip side to stop.
* ``link_held`` (strip to core): the strip side has stopped.

The strip side stops (holds ``strip_ready`` low and writes nothing) while it
is in reset and whenever it sees ``link_hold``. On stopping it drops the beat in
each beam's slot unwritten, which may be the last beat taken for that beam,
clears its full toggles and then raises ``link_held``. Its reset value is stopped, with
``link_held`` high.

The core raises ``link_hold`` when its reset is requested, when a BIST run is
started, and when it sees ``link_held`` rise without having asked (the strip
domain was reset). Its reset value is hold. While the link is held the core
starts no sweep, and a sweep that is running completes. Once ``link_held`` is
seen, no sweep is running, the core is out of reset and no BIST run is active,
the core clears its free toggles and its half pointer and lowers
``link_hold``. The strip side, seeing ``link_hold`` low, sets its half
pointers to 0, applies the line rule below and lowers ``link_held``. The core
starts sweeps again only once ``link_held`` has fallen.

This one rule covers a strip reset alone, a core reset alone, both, and the
end of a BIST run. A half that a beam is reading is never freed early,
because a running sweep always completes before the core clears its state, or
is stopped by the core's own reset.

Line rule
~~~~~~~~~

The stream carries, for each beam, one line per sweep in sweep order. Lines of
different beams may interleave beat by beat. The strip side counts, for each
beam, the lines whose first beat it has received (4 bits, modulo 16), and keeps
these counts through a core reset and a BIST run. When the link returns to
service it takes T, the largest count over the beams (compared relative to
beam 0, so counts up to 7 apart are ordered correctly), and for each beam
discards beats until that beam's count reaches T at a line boundary, that is,
it discards the rest of a line in progress and every further line until T
lines have begun. The next line of every beam then goes into half 0. So all
beams resume on the same sweep of the stream, the newest one that no beam has
begun. A strip reset clears the counts, and the rasterizer restarts its
stream at a line boundary of every beam.

At the stated rate every beam's line of a sweep ends before any beam begins
its line of the next sweep. A beam may run at most one line ahead: no beam
begins its line of sweep k + 2 before every beam's line of sweep k has
ended. Two halves and one pending beat per beam take such a lead without a
hang, but sweeps then start further apart.

Stream errors
~~~~~~~~~~~~~

A line is 128 beats. A beat with ``strip_last`` before the 128th ends the line
early; the rest of its half keeps what it held before. A line whose 128th beat
lacks ``strip_last`` is ended at that beat, and its further beats up to and
including the next ``strip_last`` are discarded. Either case sets the sticky
status bit STRIP_ERROR.

The strip side passes errors to the core with a four-phase request and
acknowledgment, each through a ``sync_2ff``, and the core sets STRIP_ERROR
at the request's rise. An error taken while a request is open, or before its
acknowledgment has fallen, is kept and sent with a new request once both are
low, and the strip clock's gate stays open until it is sent. Every error
taken after a clear has taken effect therefore sets the bit, and an error
taken a few cycles before a clear can set it again after the clear. Releases
before 1.2, 2.4 and 3.1 drop an error taken during a handshake.

Sweep count
~~~~~~~~~~~

SWEEP_COUNT counts completed sweeps from the last rising edge of RUN and wraps
from 0xFFFF to 0. From release 1.1 the sticky status bit COUNT_WRAP records
the wrap, so that software polling less often than once in 1.03 s can tell
that it happened. The register interface gives the set and clear rules and the
outcome where a wrap meets a clearing write.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port ``core_clk``
     - 7.692 ns
     - beams, residue, mesh, out_format, sweep_seq, core_reset_ctrl, mbist
   * - ``reg_clk``
     - ``clock_div2`` from core_clk, forwarded on ``reg_clk_out``
     - 15.384 ns
     - reg_file and the AXI4-Lite slave
   * - ``strip_clk``
     - port ``strip_clk``, asynchronous
     - 10.0 ns
     - strip_fill and the strip SRAMs' port A

core_clk and reg_clk are synchronous and timed together. A signal from the
register domain to the core domain is held for a whole register cycle, so the
core domain acts on its changes (toggles or edges), never on its level for a
single core cycle. Strip and core meet only through the strip SRAMs and the
signals of the buffer link, each bit through a ``sync_2ff``.

Register clock and register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` is the register port's ARESETn, shared with the master, which
runs on ``reg_clk_out``. The divider must therefore run throughout the
register reset.

* A ``reset_sync`` on core_clk makes ``reg_reset_core_n`` from ``rst_reg_n``:
  asserted at once, released two core edges after the pin rises.
* ``clock_div2`` toggles on every core edge. Only at the edge where
  ``reg_reset_core_n`` is released is it cleared instead, which stretches at
  most one low phase of reg_clk to two core cycles and never shortens one.
* A ``reset_sync`` on reg_clk closes the port at once and opens it two
  reg_clk edges after the divider is cleared. While it is closed, AWREADY,
  WREADY and ARREADY are low, BVALID and RVALID are low, and BREADY and
  RREADY are ignored, so the port shows no transfer from the fall of
  ``rst_reg_n`` until the register domain has left reset. A response that the
  domain forms before its own reset is dropped unseen.
* A ``reset_sync`` on core_clk whose assertion is also clocked lowers
  ``reg_clear_n`` two core edges after ``reg_reset_core_n`` falls. At the next
  register edge the register file clears every output that the core samples
  (RUN, LINE_START, the BIST start, the mesh request with its row, column and
  data, and in release 2.4 the trims toward the beams) as a synchronous
  clear.
* A second such stage resets the register domain two core edges after
  ``reg_clear_n``, so the asynchronous reset finds those outputs already
  cleared. It is released at a core edge, no earlier than the readies.

So the core never samples a register output at the edge at which the
register reset changes it.

``rst_reg_n`` must stay low for at least 4 reg_clk cycles, so that a master
that enters reset synchronously on reg_clk_out sees it. Register state (RUN,
LINE_START, MESH_INDEX, sticky status) returns to its reset value. The core
domain is not reset by it, but RUN falling ends sweeps after the running one.

Core reset
~~~~~~~~~~

``rst_core_n`` is sampled by a ``sync_2ff`` on core_clk, which makes the core
reset request. ``core_reset_ctrl`` then:

1. tells the register port to stop accepting accesses (all of them, AWREADY,
   WREADY and ARREADY low) and raises ``link_hold``,
2. waits until the register domain reports that it has stopped accepting and
   that no accepted access is outstanding, so every accepted access completes
   and its response is held in the register domain, and until ``link_held`` is
   seen, so ``strip_ready`` is already low,
3. asserts the internal core reset, a register output that resets every core
   flop asynchronously.

When the request ends, the internal reset is released at the next core edge.
The register port accepts accesses again, the link is resynchronised, the
first sweep uses zero residues, and the sweep index restarts at n = 0. The
register domain is not reset, so RUN keeps its value and sweeps resume by
themselves once every beam has full halves. Register reads
and writes issued during a core reset wait with READY low and complete after
it.

At power-up all three resets must be asserted together with the clocks
running, for at least 8 core cycles and 4 strip cycles. ``rst_core_n``
asserted alone must stay low until the core has entered reset, at most 64
core cycles at the rated clocks. A shorter pulse is not allowed.

Strip reset
~~~~~~~~~~~

A ``reset_sync`` on strip_clk closes the stream as ``rst_strip_n`` falls and
opens it two strip edges after the pin rises. While it is closed
``strip_ready`` is low and the strip side sees no ``strip_valid``, so no beat
is taken and none sets STRIP_ERROR, even if the source leaves its beat on the
pins. A second stage,
whose assertion is also clocked, resets the strip domain two strip edges
after the pin falls, just after a strip edge, and the same level closes the
strip SRAMs' write enables on a timed path. No input of a strip SRAM changes
at an edge that reaches it. The domain is released two strip edges after
``strip_ready``'s gate. strip_clk must run while ``rst_strip_n`` is low. The link is then resynchronised as
described under Buffer link, after the running sweep completes.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - what it times
   * - ``func``
     - core_clk 7.692, reg_clk 15.384, strip_clk 10.0 ns
     - test_mode 0, scan_en 0
     - normal operation
   * - ``bist``
     - as func
     - test_mode 0, scan_en 0, BIST enables 1
     - March test at speed
   * - ``shift``
     - core_clk 40.0 ns only
     - test_mode 1
     - scan shift and capture; strip and register clock roots are muxed onto
       core_clk by ``clock_mux``

Setup uncertainty is 3% of each period (0.231, 0.462, 0.3 and 1.2 ns), hold
uncertainty 50 ps, and derates 5% early and late.

Floorplan
---------

The die is a 4:3 rectangle under 7 mm2. The core keeps 10 to 20 um from the
die edge, since the block has no ring. Signals route on Metal1 to Metal5. The
grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip. Every
SRAM blocks Metal1 to Metal4, so the floor is split in two zones.

West zone, about 1,500 um wide
  All twenty two-port SRAMs (702.83 x 136.97 um) in ten rows of two. From
  north to south, beams 0 to 7, each row with its pins facing down into a
  channel of about 50 um, then the two residue rows, facing each other across
  one shared channel. A vertical channel of about 60 um along the west edge
  carries the strip write bus to every row. A beam's channel holds only its
  strip write registers, read capture registers and hold buffers.

East zone, about 1,500 um wide
  Each beam's ``bit_window``, ``mesh_interp``, ``dither`` and lane of
  ``out_format`` in a band level with its SRAM row, so the residue link from
  beam b to b + 1 is one band (about 200 um) long and lane b leaves at the east
  edge level with its band. The four single-port mesh SRAMs (416.64 x 191.34
  um) form a 2 x 2 block in the south-east corner, the lower pair facing up and
  the upper pair facing down across a shared channel that holds
  ``mesh_store``. ``reg_file``, ``sweep_seq``, ``core_reset_ctrl`` and
  ``mbist`` lie west of it, next to the register port in the middle of the
  south edge.

Pins: strip stream on the west edge, pixel bus, beam valids and sweep start
on the east edge, the register port, clocks and resets on the south edge, test
pins on the north edge.

Utilization is standard-cell area (logic, scan, buffers, spares, no filler,
decap or tap) plus macro area, over core area. The outline is fixed at RTL
freeze from 62% utilization and does not grow after.

Power and clock gating
----------------------

The grid uses Metal5 (horizontal) and TopMetal1 (vertical) and crosses the
SRAMs' Metal4 supply pins with Metal5 stripes. Each rail enters at five
TopMetal1 pins along the north edge and five along the south edge, under the
chip's TopMetal2 straps. The specification's limit is 2% static drop per rail
at 1.25 times peak power, so sign-off holds 1.6% at the peak workload's power.

Each beam's clock starts at its own ``clock_gate`` (sg13g2_slgcp_1, test
enable tied to test_mode), enabled from 2 cycles before the beam's start pulse
until its pipeline has drained. ``mesh_store``, ``residue_store``, ``mbist``
and ``strip_fill`` have root gates of their own. The strip SRAMs' port B and
their capture registers run on their beam's gated clock.

Idle is the core clock running, no sweep, the strip stream quiet and the
register port polled. Idle standard-cell power must stay at or below 15% of
the workload's.

Decap cells fill 5.5% of the row area, placed before detailed routing, and
plain fill cells the rest. A spare group (NAND, NOR, inverter, multiplexer,
two flops, a clock gate, inputs tied low) lies in every 150 um square of the
core that holds logic. Metal and Activ fill are added to the kit's density
rules, except on TopMetal2, which the block leaves to the chip.

Test
----

Full scan with mux-D scan flops, swapped in after the floorplan and stitched
by placement. In shift mode every flop runs on core_clk, so chains need no
lockup latches. Each chain holds at most 850 flops, and no chain ends on a
synchronizer's first stage or passes from a flop that launches a generated
clock. There are 16 chains: 15 of core and register flops (at most 516 in
releases 1.2 and 2.4), and one of the strip-domain flops (840 with the
pending-beat slots, 232 before the repair), whose ports are timed against
strip_clk in function. The four-beam derivative has 8 chains of at most 647
flops. In test mode the reset synchronizers and the core reset sequencer
pass the reset pins straight through, so that scan shift does not reset the
design through their flops.

``mbist`` is started from the register port with RUN low. Before it raises
any BIST enable it takes the link out of service (``link_hold``) and waits for
``link_held``, so no strip write meets the switch of a macro's port A from
A_CLK to A_BIST_CLK. It then runs March C- (up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; down r0) at core speed on three groups in turn: strip SRAMs of
beams 0 to 3, strip SRAMs of beams 4 to 7, then the residue and mesh SRAMs.
One idle cycle lies before and after each change of a BIST enable.

* Strip SRAMs are written through port A for the first element and through
  port B after it, and read through port B.
* Residue SRAMs are written through port A and read through port B in the
  ascending elements and through port A in the descending ones.
* Mesh SRAMs take one access every second cycle, as in function.

When the run ends the link is resynchronised, so every buffer is empty, and
the first sweep uses zero residues. March C- leaves every word of every SRAM
at 0, so the mesh reads back as 0 after a run and must be written again before
printing. A pass or fail bit per SRAM and a done bit are
readable. The run takes about 16,000 core cycles, against 50,000 allowed.
A register reset or a strip reset alone does not stop a BIST run. A run that
ends while the register domain is in reset leaves BIST_DONE clear.

Speed grades
------------

The block comes in two speed grades with the same function (release 1.1's,
with STATUS bit 9 COUNT_WRAP), ports, pin shapes and order, outline
(2,600.64 x 1,950.48 um), supply taps and layer use, so a chip takes either
grade in the same place. The 150 MHz grade is judged at the sign-off level
``spot_engine_150``; the top module stays ``spot_engine``.

.. list-table::
   :header-rows: 1

   * - item
     - 130 MHz grade (releases 1.0, 1.1)
     - 150 MHz grade (release 2.0)
   * - core_clk
     - 7.692 ns, setup uncertainty 0.231 ns
     - 6.666 ns, setup uncertainty 0.2 ns
   * - reg_clk and reg_clk_out
     - 15.384 ns (65 MHz), 0.462 ns
     - 13.332 ns (75 MHz), 0.4 ns
   * - strip_clk
     - 10.0 ns, asynchronous, 0.3 ns
     - as the 130 MHz grade
   * - scan shift
     - 40.0 ns on core_clk, 1.2 ns
     - as the 130 MHz grade
   * - sweep of 2,048 core cycles
     - 15.75 us
     - 13.65 us
   * - strip stream load
     - 65% of a sweep
     - 76% of a sweep
   * - bound on crossings and asynchronous inputs
     - 7.692 ns
     - 6.666 ns
   * - port budgets
     - strip 4.5 ns, pixel 3.1 ns, AXI 8.5 ns, test pins half the shift period
     - the same nanoseconds

The stream load counts the 1,024 beats of a sweep and the strip cycle with
``strip_ready`` low after each of the eight ``strip_last`` beats, 1,032 strip
cycles or 10.32 us. Port budgets stay in nanoseconds because they are the
chip's wires and its neighbours' setup times, which a faster block does not
shorten. Hold uncertainty is 50 ps and derates are 5% early and late in both
grades. Every crossing bound in the 150 MHz grade's constraints is taken from
the core clock's period.

Release 2.1 is the 150 MHz grade with clock gates inserted by synthesis on
the same RTL, judged at the sign-off level ``spot_engine_150lp``. Its
function, ports, pins, outline, supply taps, clocks and budgets are release
2.0's. Its limits add peak power of at most 57.4 mW at the peak workload at
the slow corner (85% of release 2.0's 67.55 mW) and setup slack of at least
+0.2 ns at sign-off. Every clock gate takes its test enable from test_mode,
so scan shift and capture clock every flop, and no register that BIST reads
is gated on a functional enable alone.

The 150 MHz grade differs from release 1.1 in these points.

* The strip SRAMs' A_BIST_CLK and B_BIST_CLK take the beam's clock
  ``beam_clk[b]``, which is open during BIST, as the residue and mesh SRAMs
  already take their own clocks. The kit's Liberty gives B_DOUT an arc from
  B_CLK alone, so the BIST read is timed from the clock that really launches
  it.
* The March compare takes two cycles. Each read word is reduced in a
  register to two bits, all ones and all zeros, which is exact because March
  C- writes only all-0 and all-1 words, and the fail flags are set a cycle
  later. The extra cycle falls inside the pause that ends each group, so a
  run still takes 15,422 core cycles.
* mbist drives each SRAM's BIST write data from a register of its own (16
  strip SRAMs, the residue and the mesh stores), in place of one register for
  all 1,408 data pins.
* mesh_interp keeps three times the step in a register that loads with the
  step, so each of the four pixel positions of a cycle is a sum of two words.
  The positions and their timing are unchanged.
* The core reset's release is built in layout as a placed buffer tree of at
  most eight loads a buffer, in place of the buffer chain that repair left in
  the 130 MHz grade.
* The SRAM read registers are placed beside their DOUT pins and held there,
  and each SRAM's clock pins are hung higher in the clock tree than its read
  registers, so that the macro's clock leads them by about 0.25 ns.

The 150 MHz grade's targets are those of the 130 MHz grade with the clocks
above: setup slack at least 0 in func and bist at every corner, hold at least
0 in every mode, static drop under 1.6% per rail at its own peak workload's
power, idle standard-cell power at most 15% of full load, BIST of all 24
SRAMs within 50,000 cycles in netlist simulation, scan chains of at most
1,000 flops (850 by design), and the 130 MHz grade's checklist. Its abstract
equals release 1.1's block for block, the die never grows, and utilization
is reported rather than held at 62%.

Release 2.3 is release 2.2's function at 150 MHz built from RTL, judged at
the sign-off level ``spot_engine_150t``. Its ports, pins, pin order,
outline, supply taps, clocks, budgets, registers and pixel bus are release
2.2's, cycle for cycle. What differs is inside: the dither keeps fewer
precomputed terms, the strip SRAMs' read captures and the mesh captures load
only after a read, and the layout with its clock tree is new. Its limits are
release 2.1's (peak power at most 57.4 mW, now on release 2.2's workload with
mixed trims, and setup slack at least +0.2 ns), and its own targets add the
register clock skew of at most 0.5 ns, setup slack of at least +0.2 ns with
the GDS fill in place, and no more power than release 2.2 on the less steep
mesh and on an active workload.

Beam trim
---------

Release 2.2 is release 2.1 with a trim for each beam, which moves the beam's
spots along the scan by a fixed fraction of a pixel, so that the differing
turn-on delays of the laser diodes can be made up. With every trim 0 the
pixel bus is exactly release 2.1's. The register BEAM_TRIM holds a signed
4-bit trim t_b (-8 to 7, in 1/16 pixel) for each beam b (interface document,
Registers). In releases 1.0 to 2.1 and in the four-beam derivative its
address is unused and reads 0.

Function
~~~~~~~~

The trim moves beam b's source positions, in units of 1/256 pixel::

    P_b(x) = 256 x + (D(x) >>> 8) + 16 t_b

The bit, the fraction, the code and the residue are formed from P_b exactly
as from P (Source position, Dither), so the trim is diffused like any mesh
offset and no code is clamped by it. A position moved outside 0 to 8,191
reads a 0 bit. The result is the same as that of adding 16 t_b to every
column value C[c] of the beam's line, because the slopes do not change.

The node range bounds the sum. C[c] lies between two nodes, -32,768 to
32,767, and C[c] + 16 t_b lies in -32,896 to 32,879, which the 17 signed
bits of C hold without wrapping. The integer part s of P_b lies in -129 to
8,319, one more at each end than without the trim.

Copy at the sweep start
~~~~~~~~~~~~~~~~~~~~~~~

Each beam copies its trim into a core-domain register at the start of each
of its sweeps and prints the whole line with that copy, so a line is never
printed with two trims. The copy loads at the core edge that samples the
beam's start pulse (the start edge). The beam's own pixel output carries
group 0 PIX_LAT (18) cycles after the start edge, and the output register
of ``out_format`` adds one, so beam b's start edge is 18 core cycles before
the edge at which ``pix_valid[b]`` rises for the sweep. Beam 0's start edge
is 18 core cycles before the edge that raises ``pix_sweep_start``, and beam
b's is 4 b core cycles after beam 0's.

BEAM_TRIM changes on the register-clock edge at which the write's BVALID
rises, which is also a core edge because reg_clk is core_clk divided by two.
The bound on a write is:

* a sweep of beam b whose start edge comes 1 or more core cycles after that
  edge takes the new value,
* a sweep whose start edge is that edge or an earlier one takes the old
  value.

At the ports, a sweep takes the new value when ``pix_valid[b]`` rises for it
19 or more core cycles after BVALID rises, and the old value when it rises
18 cycles or fewer after BVALID, or before it. A write that lands within the
28 cycles between the start edges of beams 0 and 7 gives the new value to
the beams that start after it and the old value to the others, in the same
sweep.

Resets
~~~~~~

BEAM_TRIM is register state. A register reset clears it, and a core reset
alone keeps it, as it keeps LINE_START. The copies are core-domain registers
that load only at a start edge and only through their data input. A core
reset clears them. A sweep that is running at a register reset finishes with
its copies, and a sweep that a core reset abandons prints nothing more, so
no reset changes a beam's trim within a sweep. The first sweep after either
reset takes BEAM_TRIM as it stands at its start edges.

Four-beam derivative
--------------------

The four-beam derivative serves heads with four laser diodes. It is the
block with ``BEAMS = 4``, judged at the sign-off level ``spot_engine_b4``,
whose top module has the same name. Its function is that of the 150 MHz grade
(release 1.1's, with the grade's four RTL changes) with four beams: a sweep
prints four adjacent lines, beam 3's residues go to the residue store and
beam 0 reads them one sweep later. It runs at the 130 MHz grade's clocks. It
is a new part for the chip, in its own smaller outline, not a drop-in for the
eight-beam block.

The derivative differs from the eight-beam block in these points.

* The line count advances by the beam count at each sweep, so beam b of
  sweep n prints L = LINE_START + 4 n + b (Lines and sweeps). The eight-beam
  RTL added 9 - BEAMS after a sweep's last beam, which is 1 at eight beams
  and would have stepped four beams by eight lines a sweep.
* The ports carry only the beams that exist: ``pix_data[79:0]``,
  ``pix_valid[3:0]`` and ``strip_beam[1:0]``. There are eight scan chains.
* A read-only register, BEAM_COUNT, reads the beam count (interface
  document, Four-beam derivative).
* BIST tests the 16 SRAMs that exist. BIST_FAIL keeps the eight-beam bit
  positions, and bits 8 to 15 read 0.
* The mesh store keeps its eight request slots, four of which are never
  used. BIST keeps its three groups, the second of which holds no SRAM in the
  derivative, so a run still takes 15,422 core cycles.

.. list-table::
   :header-rows: 1

   * - item
     - four-beam derivative (release 3.0)
   * - memories
     - 16 SRAMs: 8 strip (two per beam), 4 residue, 4 mesh, at the sizes of
       the eight-beam block
   * - core_clk
     - 7.692 ns (130 MHz), setup uncertainty 0.231 ns; setup slack at least
       0 in func and bist at every corner, with 5% early and late derates
   * - reg_clk and reg_clk_out
     - 15.384 ns (65 MHz), divided from core_clk, 0.462 ns
   * - strip_clk
     - 10.0 ns, asynchronous, 0.3 ns
   * - scan shift
     - 40.0 ns on core_clk, 1.2 ns; chains of at most 1,000 flops (850 by
       design)
   * - hold
     - at least 0 in every mode with 50 ps uncertainty; about 0.1 ns of
       margin is kept, as in the released parts
   * - throughput
     - 2,048 core cycles per sweep
   * - port budgets
     - strip 4.5 ns, pixel 3.1 ns, AXI 8.5 ns, test pins half the shift
       period
   * - strip stream load
     - 33% of a sweep (516 strip cycles in 15.75 us)
   * - utilization and outline
     - 62% at the derivative's RTL freeze, in a 4:3 rectangle under 7 mm2
       that never grows after
   * - static drop
     - at most 1.6% per rail at its own peak workload's power
   * - idle standard-cell power
     - at most 15% of full load
   * - BIST
     - all 16 SRAMs within 50,000 cycles in netlist simulation, with
       injected faults found
   * - equivalence
     - final netlist equal to the derivative's RTL
   * - verification
     - 26 of 30 mutants over all modules and 14 of 20 in control logic; 90%
       of lines and branches; scan shift, four-state and BIST netlist
       simulations
   * - cells
     - counted at the first synthesis, against an estimate of 25,000; at
       most 50,000
   * - checklist
     - antennas, fill to density, decap of at least 5%, a spare group per
       150 um square of logic, DRC and LVS, timing and drop with fill and
       decap

The stream load counts 512 beats a sweep and the strip cycle after each of
the four ``strip_last`` beats.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the RTL freeze the derivative's netlist held 0.465 mm2 of standard cells,
each flop counted as its scan twin, and 1.474 mm2 of macros, so 62% gives a
core of 3.14 mm2 and a die of 2,081.76 x 1,561.14 um (3.25 mm2), which is
kept from then on.

* West zone, 1,506 um wide: a 60 um channel at the west edge, then two
  columns of 702.83 um SRAMs 40 um apart. The strip SRAMs of beams 0 to 3
  stand in four rows from the north, each facing down into a 55 um channel.
  Below them the two residue rows face each other across an 85 um channel,
  which holds both rows' read registers and the residue store's read mux.
* The four mesh SRAMs stand in one row along the south edge from the west,
  1,727 um long, facing up into a 50 um channel that holds ``mesh_store``.
* East zone, 535 um wide and the full core height: the four beam bands share
  it, about 383 um each from the north, and each lane's pins lie on its
  band.
* Register port pins on the south edge east of the mesh row (109 pins in
  about 260 um); strip pins on the west edge; test pins on the north edge
  above the east zone; ``core_clk`` midway up the east edge, between bands 1
  and 2, where its tree to the beams and to the stack is shortest.
* Five TopMetal1 taps a rail on the north edge and five on the south edge,
  400 um apart.
