Spot engine interface
=====================

This document gives what is seen at the ports and registers of
``spot_engine``, and of the four-beam derivative ``spot_engine_b4`` where it
differs (Four-beam derivative). Function, number formats and internal timing are in the
specification (Spot engine specification).

Ports
-----

All signals are active high unless the name ends in ``_n``.

Strip stream (west, strip_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``strip_clk``
     - in
     - 1
     - strip clock, 100 MHz, asynchronous to core_clk
   * - ``rst_strip_n``
     - in
     - 1
     - strip domain reset, asynchronous assertion
   * - ``strip_valid``
     - in
     - 1
     - a beat is offered
   * - ``strip_ready``
     - out
     - 1
     - the beat is taken at the edge where valid and ready are both high
   * - ``strip_data``
     - in
     - 64
     - bitmap bits 64 i to 64 i + 63 of beat i, bit 64 i + j on bit j
   * - ``strip_beam``
     - in
     - 3
     - the beam whose line the beat belongs to
   * - ``strip_last``
     - in
     - 1
     - last beat (the 128th) of a line

``strip_ready`` is a register output and does not depend on the beat offered
in the same cycle. It rises only in the cycle after ``strip_valid`` has been
seen high, so that the strip domain's clock gate can stay closed while the
stream is quiet, and a source must not wait for ready before raising valid.
It is also low for one cycle after the ``strip_last`` of each line that is
stored. It is low while the strip domain is in reset (it falls with
``rst_strip_n``) and while the link is out of service.

Besides its two buffer halves, each beam has a slot for one pending beat. A
beat whose beam has no half with room is taken into its beam's slot and
written once a half is freed, so a beat waits only when its own beam has
neither a half nor an empty slot. Until the slot's beat is written in a cycle
of its own, each later beat of that beam takes its place in the slot. Because the next beat may belong to any
beam, ``strip_ready`` after a cycle in which a beat was taken is high only if
every beam can take a beat. After a cycle in which the offered beat waited
it follows that beat's own beam. A beat for a beam whose line count is not
yet at its resume point is taken and discarded, and such beats and the
excess beats of a long line never wait for a half. Beats of different beams
may interleave. ``strip_beam`` values at or above BEAMS are taken and
discarded.

Every sweep consumes one line of 128 beats for each of the eight beams, and
``strip_ready`` is low for the cycle after the ``strip_last`` of each stored
line, so the stream must deliver 1,032 strip cycles' worth, 10.32 us, in
every sweep of 2,048 core cycles. That is 65% of a sweep in the 130 MHz grade (15.75 us) and 76%
in the 150 MHz grade (13.65 us). A source that falls behind stalls the next
sweep, which starts only when every beam's next half is full.

With each sweep's lines delivered at that load, with the beams' lines
interleaved in any way or sent whole one beam after another, sweeps start
every 2,048 core cycles and the lanes of consecutive sweeps run back to back.
At the stated rate every beam's line of a sweep ends before any beam begins
its line of the next sweep. A beam may run at most one line ahead: no beam
begins its line of sweep k + 2 before every beam's line of sweep k has
ended. A stream with such a lead is taken, but sweeps then start further
apart.

Pixel bus (east, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pix_data``
     - out
     - 160
     - lane b (bits 20 b + 19 to 20 b) carries beam b; pixel k of the group at
       bits 20 b + 5 k + 4 to 20 b + 5 k as {bit, code[3:0]}
   * - ``pix_valid``
     - out
     - 8
     - lane b carries a group in this cycle
   * - ``pix_sweep_start``
     - out
     - 1
     - lane 0 carries group 0 of a sweep in this cycle

All three are register outputs. A lane's data is 0 in cycles without its
valid. Within a sweep lane b is valid on exactly 2,048 consecutive cycles, and
lane b + 1 starts exactly 4 cycles after lane b.

Register port (south, reg_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 130 MHz
   * - ``reg_clk_out``
     - out
     - 1
     - register clock (core_clk divided by two) for the AXI4-Lite master
   * - ``rst_core_n``
     - in
     - 1
     - core domain reset
   * - ``rst_reg_n``
     - in
     - 1
     - register domain reset, the AXI4-Lite ARESETn
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - read data, response always OKAY (0)

Test (north)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``test_mode``
     - in
     - 1
     - scan test: clock gates open, strip and register clock roots on core_clk
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - SCAN_CHAINS
     - chain inputs
   * - ``scan_out``
     - out
     - SCAN_CHAINS
     - chain outputs, tied low in the RTL and joined to the chains by the flow

test_mode and scan_en must be 0 in function and BIST.

AXI4-Lite behaviour
-------------------

The slave holds one write and one read at a time. AWREADY and WREADY are
raised independently, so address and data may come in either order, and the
write is carried out once both are taken. BVALID rises after the write has
taken effect (for a mesh write, after the SRAM write). RVALID rises with the
read data. A new address is accepted only after the previous response of the
same kind has been taken.

When a write and a read are both ready to be carried out in the same reg_clk
cycle, the write goes first, so a read of MESH_DATA issued together with a
write of MESH_DATA returns the node after the written one.

Addresses are word addresses (bits 1 and 0 are ignored). An address that
names no register reads 0 and ignores writes, with an OKAY response.

While the register domain or the core domain is in reset, or a core reset is
being entered, AWREADY, WREADY and ARREADY are low. From the fall of
``rst_reg_n`` until the register domain has left reset, BVALID and RVALID are
low as well and BREADY and RREADY are ignored, so a response that was pending
at the fall is dropped. An access accepted before
a core reset request is completed before the core enters reset, and its
response is given. Register contents are kept through a core reset and read
back unchanged after it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 RUN; bit 1 BIST_GO (write 1 to start, reads 0)
   * - 0x004
     - STATUS
     - RO / W1C
     - 0
     - bit 0 SWEEP_ACTIVE; bit 1 LINK_READY; bit 2 BIST_BUSY; bit 3
       BIST_DONE; bit 4 BIST_PASS; bit 8 STRIP_ERROR (write 1 to clear);
       bit 9 COUNT_WRAP (write 1 to clear, from release 1.1)
   * - 0x008
     - SWEEP_COUNT
     - RO
     - 0
     - bits 15 to 0: sweeps completed since RUN rose
   * - 0x00C
     - LINE_START
     - RW
     - 0
     - bits 14 to 0: line of beam 0 in the first sweep after RUN rises
   * - 0x010
     - MESH_INDEX
     - RW
     - 0
     - bits 11 to 0: node index r * 33 + c, 0 to 4,091
   * - 0x014
     - MESH_DATA
     - RW
     - 
     - bits 15 to 0: node at MESH_INDEX; each access advances MESH_INDEX
   * - 0x020
     - BIST_FAIL
     - RO
     - 0
     - bit i: SRAM i failed in the last BIST run
   * - 0x024
     - BIST_CYCLES
     - RO
     - 0
     - core cycles of the last BIST run
   * - 0x030
     - ID
     - RO
     - 0x53504F54
     - block identifier
   * - 0x038
     - BEAM_TRIM
     - RW
     - 0
     - bits 4 b + 3 to 4 b: signed trim t_b of beam b, -8 to 7 in 1/16 pixel
       (release 2.2 only)

Register details
~~~~~~~~~~~~~~~~

CTRL
  RUN starts printing. On its rising edge SWEEP_COUNT is cleared, the sweep
  index n restarts at 0 and beam 0's first sweep uses zero residues. On its
  falling edge the running sweep completes and no further sweep starts.
  BIST_GO is taken only with RUN 0 (in the register as written or in the same
  write), with no sweep running and no BIST run busy; otherwise it is ignored.
  Byte strobes apply to CTRL, LINE_START, MESH_INDEX and BEAM_TRIM.

STATUS
  SWEEP_ACTIVE is 1 from a sweep's start until its last lane has sent its last
  group. LINK_READY is 1 while the buffer link is in service. BIST_BUSY is 1
  from BIST_GO until the run ends, BIST_DONE is set at its end and cleared by
  the next BIST_GO, BIST_PASS is 1 when the last run found no fault.
  STRIP_ERROR is set by a short or long strip line and cleared by writing 1
  to bit 8.
  COUNT_WRAP exists from release 1.1 and reads 0 in release 1.0. It is set
  in the register cycle in which SWEEP_COUNT goes from 0xFFFF to 0, which
  comes at least 1.03 s after the last clear (65,536 sweeps of 2,048 cycles
  at 7.692 ns). It stays set until a write of 1 to bit 9 or the next rising
  edge of RUN, which clears SWEEP_COUNT too. A register reset clears it; a
  core reset alone keeps it. Writes to bit 8 and bit 9 clear their own flag
  only.

SWEEP_COUNT
  A core reset keeps SWEEP_COUNT and a register reset clears it. A sweep
  counts when it ends, up to three core cycles after its last lane sends its
  last group. So a sweep that ends after a RUN rise or a register reset
  counts. A sweep that ends while the register domain is in reset does not
  count, and neither does one whose end a core reset overtakes, although every
  group was sent.

LINE_START
  Sampled at each rising edge of RUN and each release of the core reset.

MESH_INDEX and MESH_DATA
  A write of MESH_DATA with both low strobes set stores bits 15 to 0 at node
  MESH_INDEX and then advances MESH_INDEX; with either low strobe clear it
  does nothing. A read of MESH_DATA returns the node at MESH_INDEX in bits 15
  to 0 (bits 31 to 16 read 0) and advances MESH_INDEX. MESH_INDEX advances
  from 4,091 to 0. Indices 4,092 to 4,095 name no node. A MESH_DATA read
  there returns 0, a write stores nothing, and both advance the index (4,095
  to 0). Mesh access is allowed during sweeps; see the specification (Memory
  access rules) for what a beam sees. BIST overwrites the mesh. MESH_DATA
  must not be accessed while BIST_BUSY is 1.

BEAM_TRIM
  Exists in release 2.2 only. In releases 1.0 to 2.1 and in the four-beam
  derivative the address is unused and reads 0. Byte k (strobe k, bits 8 k + 7
  to 8 k) holds the trims of beams 2 k and 2 k + 1, and the register reads
  back as written. Each beam takes a copy of its trim at the start of each of
  its sweeps and keeps it for the whole line (specification, Beam trim). A
  register reset clears BEAM_TRIM, and a core reset keeps it.

BIST_FAIL
  SRAMs are numbered 2 b for beam b's even strip SRAM, 2 b + 1 for its odd
  one, 16 to 19 for residue SRAMs 0 to 3 and 20 to 23 for mesh SRAMs 0 to 3.
  In the four-beam derivative bits 8 to 15 name no SRAM and read 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - mesh write and beam read of the same node
     - the beam gets the old or the new node; the order is free
   * - mesh write and beam read in the same cycle
     - the beam read goes first; the write waits at most 40 cycles
   * - register write and read in the same reg_clk cycle
     - write first
   * - residue read and write of one word
     - never in the same cycle; reads of a sweep follow the writes of the last
   * - strip write to a half that a beam reads
     - never; the half is not free until the sweep that reads it ends
   * - BIST_GO with the stream active
     - the link is held first; beats wait with strip_ready low
   * - BIST_GO with RUN 1 or a sweep running
     - ignored
   * - RUN written 0 during a sweep
     - the sweep completes
   * - strip reset alone during a sweep
     - the sweep completes; the link is resynchronised after it
   * - core reset alone during a sweep
     - the sweep is abandoned and its lanes fall silent; after release the link
       is resynchronised and beams resume on the same stream sweep
   * - core reset with a register access in flight
     - the access completes and is answered before the core enters reset
   * - register reset alone
     - register state returns to reset values, RUN is 0, so printing stops
       after the running sweep
   * - SWEEP_COUNT wrap and a write of 1 to STATUS bit 9 in the same
       reg_clk cycle (release 1.1)
     - COUNT_WRAP is set, so no wrap is lost
   * - a sweep completing at SWEEP_COUNT 0xFFFF and a rising RUN in the same
       reg_clk cycle (release 1.1)
     - RUN wins: SWEEP_COUNT and COUNT_WRAP are cleared
   * - register reset alone during a sweep at nonzero trims (release 2.2)
     - the sweep completes with the trims it took at its start, and BEAM_TRIM
       reads 0 after the reset
   * - core reset alone during a sweep (release 2.2)
     - the sweep is abandoned, BEAM_TRIM is kept, and the sweeps after the
       release take it

A write of BEAM_TRIM (release 2.2) meets the start of a sweep of beam b at
the beam's start edge, the core edge 18 cycles before ``pix_valid[b]`` rises
for the sweep. The write takes effect at the register edge at which its
BVALID rises.

.. list-table::
   :header-rows: 1

   * - BVALID's edge against beam b's start edge
     - ``pix_valid[b]`` rises for the sweep
     - the sweep of beam b prints with
   * - before, by 1 core cycle or more
     - 19 or more core cycles after BVALID
     - the new trim
   * - the same edge
     - 18 core cycles after BVALID
     - the old trim, and its next sweep with the new one
   * - after
     - 17 core cycles or fewer after BVALID, or before it
     - the old trim, and its next sweep with the new one

Four-beam derivative
--------------------

``spot_engine_b4`` has the ports, registers and behaviour given above, with
the differences below. Software tells the two parts apart by BEAM_COUNT,
which the eight-beam releases do not have: there the address is unused and
reads 0, which software takes as eight beams.

.. list-table::
   :header-rows: 1

   * - port
     - eight-beam block
     - four-beam derivative
   * - ``strip_beam``
     - 3 bits
     - 2 bits, beams 0 to 3
   * - ``pix_data``
     - 160 bits, lane b on bits 20 b + 19 to 20 b
     - 80 bits, lanes 0 to 3
   * - ``pix_valid``
     - 8 bits
     - 4 bits
   * - ``scan_in``, ``scan_out``
     - 16 chains
     - 8 chains

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x034
     - BEAM_COUNT
     - RO
     - 4
     - bits 3 to 0: the beam count; writes are ignored

BIST tests the 16 SRAMs that exist and keeps the eight-beam bit positions of
BIST_FAIL: bits 0 to 7 for the strip SRAMs of beams 0 to 3, 16 to 19 for the
residue SRAMs and 20 to 23 for the mesh SRAMs. Bits 8 to 15 read 0. A run
takes 15,422 core cycles, as in the eight-beam block.

A sweep consumes one line of 128 beats for each of the four beams, and
``strip_ready`` is low for the cycle after the ``strip_last`` of each stored
line, so the stream must deliver 516 strip cycles' worth, 5.16 us, in every sweep of 2,048 core
cycles (15.75 us at 130 MHz), 33% of a sweep.

The derivative's pins lie on the same edges as the eight-beam block's, with
these placements on its own outline (2,081.76 x 1,561.14 um): the four lanes
on the east edge, each on its own quarter of the core height from the north;
``core_clk`` on the east edge at y = 775.7 um, between lanes 1 and 2; the
register port, ``rst_core_n``, ``rst_reg_n`` and ``reg_clk_out`` on the
south edge from x = 1,753 to 2,016 um; the strip stream on the west edge;
the test pins on the north edge above the lanes.
