Integration notes
=================

``spot_engine`` is handed to chip integration as one hardened block. Every
view of release 1.0 is written by ``make views`` from the final database
that ``make signoff-1.0`` judges, into ``build/flow/views/``, and ``make
release-manifest`` lists each file with its size and SHA-256 in
``spot_engine_manifest.txt`` beside them. The release record (run r06) holds that list.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with Activ and metal fill
     - ``spot_engine.gds``
   * - abstract
     - ``spot_engine.lef``
   * - timing models, one corner each
     - ``spot_engine_slow.lib``, ``spot_engine_typ.lib``, ``spot_engine_fast.lib``
   * - netlist
     - ``spot_engine.v``
   * - parasitics, one corner each
     - ``spot_engine_slow.spef``, ``spot_engine_typ.spef``, ``spot_engine_fast.spef``
   * - constraints, one mode each
     - ``spot_engine_func.sdc``, ``spot_engine_bist.sdc``, ``spot_engine_shift.sdc``
   * - spare groups
     - ``spot_engine_spares.csv``

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C, minimum RC). The SPEF files are extracted with the
kit's rules and the technology LEF's via resistances, as in sign-off, and the
slow and fast files scale capacitance by 1.12 and 0.88. The Liberty view of a
corner is written in a session with only that corner loaded, from the
functional constraints without a driving cell.

The SPEF files, like sign-off's extraction, leave out the Activ and metal
fill, which is added to the GDS alone. The project's ``fill-timing`` check
adds the GDS fill to the database and times every mode again at the slow and
fast corners (run r06): wire capacitance rises 2.34%, setup slack falls by
at most 0.057 ns in func and BIST and 0.141 ns in shift (of 10.45 ns), and
hold slack by at most 0.033 ns. Sign-off's worst hold slack of 0.098 ns and
worst setup slack of 0.449 ns cover these changes.

Placement at the top
--------------------

The outline is 2,600.64 x 1,950.48 um. Pins lie on the sides given in the
specification (Floorplan): strip stream west, pixel bus, beam valids and sweep
start east, register port, clocks and resets south, test pins north. Signal
pins and wires use Metal1 to Metal5. The abstract obstructs Metal1 to Metal5
and TopMetal1 over the whole outline and draws nothing on TopMetal2, which
belongs to the chip. ``make check_floorplan`` holds the abstract to these
rules.

Supply
------

The block's grid uses Metal5 and TopMetal1 and ends on TopMetal1. Each rail
has five 20 x 20 um TopMetal1 pins on the south edge and five on the north
edge, on the block's vertical trunks. The chip's TopMetal2 straps must land on
every one of them with TopVia2.

.. list-table::
   :header-rows: 1

   * - rail
     - pin centres, x (um)
     - pin centres, y (um)
   * - VDD
     - 285.32, 785.32, 1,285.32, 1,785.32, 2,285.32
     - 10.00 (south) and 1,940.48 (north)
   * - VSS
     - 315.32, 815.32, 1,315.32, 1,815.32, 2,315.32
     - 10.00 (south) and 1,940.48 (north)

At the peak workload the block draws 58.50 mW at the slow corner
(54.2 mA at 1.08 V), about 5.4 mA for each pin of a rail (verification
document, Peak workload). With ideal
supplies at the twenty pins, its worst static drop is 0.342% on VDD and
0.353% on VSS (run r06), or 0.427% and 0.441% at 1.25 times that power. The
specification allows 2% per rail at 1.25 times peak power from the chip's
supply to the cells, so the chip's own grid may drop at most the remaining
1.55% of the supply between its bumps and the block's pins at 1.25
times the block's peak current.

The kit's density rules ask for 25% to 70% TopMetal2 over every die
(TM2.c and TM2.d). The block draws no TopMetal2, so the chip must bring
TopMetal2 straps or fill of 25% to 70% density over the block's area. Every
other density rule passes inside the block with its own fill (run r06):

.. list-table::
   :header-rows: 1

   * - layer
     - density in the block
     - kit's range
   * - Activ
     - 38.96%
     - 35% to 55%
   * - GatPoly
     - 20.35%
     - at least 15%
   * - Metal1
     - 41.26%
     - 35% to 60%
   * - Metal2
     - 36.93%
     - 35% to 60%
   * - Metal3
     - 39.15%
     - 35% to 60%
   * - Metal4
     - 43.04%
     - 35% to 60%
   * - Metal5
     - 47.67%
     - 35% to 60%
   * - TopMetal1
     - 43.24%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%, from the chip

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - what the chip provides or takes
   * - ``core_clk``
     - in
     - 130 MHz (7.692 ns), the block's main clock
   * - ``strip_clk``
     - in
     - 100 MHz (10.0 ns), asynchronous to core_clk
   * - ``reg_clk_out``
     - out
     - core_clk divided by 2 (15.384 ns). The AXI4-Lite master must run on
       it, and the register port's budgets count from it.
   * - ``rst_core_n``, ``rst_reg_n``, ``rst_strip_n``
     - in
     - asynchronous, active low, each for its own domain

At power-up all three resets must be asserted together, with core_clk and
strip_clk running, for at least 8 core cycles and 4 strip cycles. Each reset
can later be asserted alone. ``rst_reg_n`` is the register port's ARESETn and
must stay low for at least 4 reg_clk cycles; reg_clk_out keeps toggling
through it. Registers can be accessed from the first reg_clk cycle after the
register reset ends. strip_clk must run whenever core_clk runs, because a core reset
and a BIST run wait for the strip side's handshake. The block has no clock of its own to switch and no power
domain.

The block's clock tree carries about 2.4 ns of insertion delay on core_clk
at the typical corner. The Liberty views give it as clock tree path arcs, so
the chip must time the block with propagated clocks and balance its own
registers on the block's ports against that latency.

Port timing
-----------

Port budgets are counted from the mean clock arrival at the block's
registers, and the AXI4-Lite ports from ``reg_clk_out``. Sign-off times each
port with the driver and load below.

.. list-table::
   :header-rows: 1

   * - interface
     - input and output delay
     - driver assumed
     - load assumed
   * - strip stream (``strip_*``, ``rst_strip_n``)
     - 4.5 ns of 10.0 ns
     - sg13g2_buf_4
     - 10 fF
   * - pixel bus, valids, sweep start (``pix_*``)
     - 3.1 ns of 7.692 ns
     - sg13g2_buf_4
     - 15 fF
   * - AXI4-Lite (``s_axi_*``), clocks, core and register resets
     - 8.5 ns of 15.384 ns, against reg_clk_out
     - sg13g2_buf_4
     - 20 fF
   * - test pins (``scan_*``, ``test_*``)
     - half the shift period (20 ns of 40 ns)
     - sg13g2_buf_4
     - 10 fF

The source of the strip stream must raise ``strip_valid`` without waiting
for ``strip_ready``, because ready follows valid by one cycle.

Test and BIST
-------------

Scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) on
``core_clk`` at 25 MHz (40 ns), with ``test_mode`` at 1 throughout and
``scan_en`` at 1 to shift and 0 to capture. In releases 1.2 and 2.4 the
longest core chain holds 516 flops and chain 15 holds the 840 strip-domain
flops. ``test_mode`` opens every
clock gate, puts the strip and register clock roots on core_clk and passes
the reset pins straight to the flops, so the resets must be held high during
shift. In function and BIST both test pins must be 0. Scan timing at the top
must use ``spot_engine_shift.sdc`` with the netlist and SPEF, because the
Liberty views hold the functional mode only.

BIST runs from the register port (interface document, Registers):

1. Write CTRL with RUN at 0 and wait until STATUS shows SWEEP_ACTIVE at 0.
2. Write CTRL with BIST_GO at 1. The block takes the buffer link out of
   service, and strip beats wait with ``strip_ready`` low.
3. Poll STATUS until BIST_DONE is 1 (about 15,400 core cycles, at most
   50,000), then read BIST_PASS, BIST_FAIL (one bit for each SRAM) and
   BIST_CYCLES.
4. Write the mesh again before printing, because March C- leaves every word at
   0. The buffer link resumes on its own, with empty buffers.

Spare groups
------------

218 spare groups lie in the core, one in each 150 um square that holds
logic, and a narrow group in the channels between the SRAMs. Each holds two
NAND2, two NOR2, an inverter, a 2-to-1 multiplexer, two reset flops and a
clock gate, and a narrow group one NAND2, NOR2, inverter, flop and clock
gate, with every input tied low by the group's own tie cells. ``spot_engine_spares.csv`` lists each group's
position and cells, for a later metal-only change.

Release 1.1
-----------

Release 1.1 adds STATUS bit 9 COUNT_WRAP (interface document, STATUS) as a
metal-only change on release 1.0's final database. Its views are written by
``make eco-views`` into ``build/eco/flow/views/`` and listed by ``make
eco-manifest``, with the same names as release 1.0's; the record of run r08
holds that list. For the chip:

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.0
   * - layout
     - Metal1, Via1, Metal2, Via2 and Metal3 and their fill only. Activ,
       GatPoly, every cell and every shape from Via3 up, fill included, are
       release 1.0's (``make eco-masks``), so the base masks and the upper
       metal masks are reused.
   * - abstract
     - unchanged: every PIN block, obstruction and all else equals release
       1.0's, and only the supply PIN blocks VDD and VSS come first, because
       the ECO's database is read from its DEF (``make eco-abstract``).
   * - netlist
     - 16 spare cells connected, 3 register outputs (Q_N) and 10 existing
       nets tapped, one read-data gate input and one scan input moved.
   * - parasitics
     - the 42 nets that the ECO routed again, all on Metal1 to Metal3.
   * - timing models
     - written again from the ECO's database, each corner in a session of its
       own; ``make eco-timing-model-table`` compares them with the block's own
       port timing as for release 1.0.
   * - constraints
     - func and bist byte for byte; in shift the port budgets count from
       another register at the core clock's mean arrival
       (``window[126]`` of beam 5's bit window in place of ``window[89]``),
       because the new clock sink moved that mean.
   * - spare groups
     - equal but for the first line, which names the DEF it was read from;
       the list does not mark the cells taken, which are given below.

The new flag is a spare reset flop on the register clock's leaf beside the
SWEEP_COUNT registers, reset by their reset. It lies on scan chain 1 behind a
spare multiplexer, between ``sweep_count[15]`` and ``sweep_count[14]``, so
chain 1 is 468 flops long and the others keep their lengths.

Spare cells taken by the change, and what their groups still hold:

.. list-table::
   :header-rows: 1

   * - group
     - taken
     - left
   * - spare_10_1
     - 2 NAND2, 2 NOR2
     - inverter, multiplexer, 2 flops, clock gate
   * - spare_10_2
     - inverter, multiplexer, NOR2
     - 2 NAND2, NOR2, 2 flops, clock gate
   * - spare_11_0
     - 2 NAND2, NOR2
     - NOR2, inverter, multiplexer, 2 flops, clock gate
   * - spare_11_1
     - 2 NAND2
     - 2 NOR2, inverter, multiplexer, 2 flops, clock gate
   * - spare_11_2
     - 2 NAND2, multiplexer, flop
     - 2 NOR2, inverter, flop, clock gate

The other 213 groups are untouched. ``make eco-layout-checks`` lists the
cells taken from the final DEF.

Figures that rest on estimates
------------------------------

The SRAMs enter every check through the kit's abstract (LEF) and Liberty
models only, so these figures are estimates where the SRAMs are concerned:

* DRC and LVS treat the SRAMs as black boxes, checked at their boundary and
  pins only.
* Static drop ends at the SRAMs' supply pins. The drop inside an SRAM's own
  grid is not included.
* SRAM power is the Liberty's internal and leakage power at the slow corner,
  on the activity of the simulated workload.
* The fast-corner SRAM Liberty is characterized at -55 C and the cells' at
  -40 C. Sign-off times the fast corner with both as they are.
* Power is estimated from RTL activity of one workload window, without
  glitches.

Timing models
-------------

The Liberty views hold the functional mode, one corner each, and are written
without a driving cell on the inputs. ``make timing-model-table`` times the
final database again at each corner, with that corner's SPEF read back and
the same constraints, and sets the model's figures beside the block's own for
each interface. Both sides define the figures in the same way, from the edge
at the clock port, with zero input and clock slew, and without input delays,
output delays or clock uncertainty:

* setup is the delay from the port to the register plus the register's setup
  time, less the early latency of the capturing clock,
* hold is the late latency of the capturing clock plus the register's hold
  time, less the early delay from the port to the register,
* clock to output runs from the rising clock edge to the output port, at the
  port's load from the constraints. The model is read at that load plus its
  pin's own capacitance, as a timer loads it.

The table below was generated by ``make timing-model-table`` from the final
database and views of run r06. Each cell gives the model's figure and then
the block's, in ns. Bold cells differ by more than 20 ps, or have a figure on
one side only. The test ports are timed in the shift mode, as in test, and
once more in the functional mode, in which the model was written. The
pixel bus has outputs only. The target also lists every port that differs
by more than 20 ps (``ports_over_limit.txt`` beside the table).

.. generated by scripts/timing_model_table.py from the final database and views of run r06

.. list-table::
   :header-rows: 1

   * - corner
     - interface
     - mode
     - setup (ns)
     - hold (ns)
     - clock to output, max (ns)
     - clock to output, min (ns)
   * - slow
     - strip stream
     - func
     - 0.990 / 0.990
     - 1.568 / 1.568
     - **3.439 / 3.610**
     - **3.323 / 3.158**
   * - slow
     - pixel bus
     - func
     - none / none
     - none / none
     - **3.468 / 3.640**
     - **3.113 / 2.959**
   * - slow
     - register port
     - func
     - -2.340 / -2.341
     - 3.526 / 3.526
     - **5.323 / 5.584**
     - **4.774 / 4.540**
   * - slow
     - test
     - shift
     - **-0.382 / 6.181**
     - **1.586 / 1.683**
     - **4.291 / 4.504**
     - **3.193 / 3.034**
   * - slow
     - test
     - func
     - -0.382 / -0.383
     - 1.586 / 1.586
     - **4.291 / 4.504**
     - **3.193 / 3.034**
   * - typ
     - strip stream
     - func
     - 0.477 / 0.477
     - 1.037 / 1.036
     - **2.201 / 2.311**
     - **2.117 / 2.012**
   * - typ
     - pixel bus
     - func
     - none / none
     - none / none
     - **2.182 / 2.289**
     - **1.986 / 1.886**
   * - typ
     - register port
     - func
     - -1.458 / -1.459
     - 2.195 / 2.195
     - **3.281 / 3.443**
     - **2.958 / 2.812**
   * - typ
     - test
     - shift
     - **-0.327 / 3.674**
     - **1.052 / 1.099**
     - **2.639 / 2.769**
     - **2.022 / 1.921**
   * - typ
     - test
     - func
     - -0.327 / -0.327
     - 1.052 / 1.052
     - **2.639 / 2.769**
     - **2.022 / 1.921**
   * - fast
     - strip stream
     - func
     - 0.227 / 0.227
     - 0.711 / 0.711
     - **1.478 / 1.551**
     - **1.436 / 1.365**
   * - fast
     - pixel bus
     - func
     - none / none
     - none / none
     - **1.483 / 1.555**
     - **1.350 / 1.282**
   * - fast
     - register port
     - func
     - -0.961 / -0.962
     - 1.429 / 1.429
     - **2.115 / 2.219**
     - **1.932 / 1.837**
   * - fast
     - test
     - shift
     - **-0.290 / 2.250**
     - **0.759 / 0.794**
     - **1.700 / 1.839**
     - **1.364 / 1.296**
   * - fast
     - test
     - func
     - -0.290 / -0.290
     - 0.759 / 0.759
     - **1.700 / 1.784**
     - **1.364 / 1.296**

Setup and hold agree within 1 ps at every corner in the functional mode.
Every clock-to-output difference comes from the 5% early and late derates of
the constraints. The model's setup and hold arcs are written with them, but
its clock-to-output arcs without them, so the model's maximum is about 5%
below the block's and its minimum about 5% above. A session of the same
comparison on the views of run r05, with both derates set to 1.0 after the
constraints, confirmed this at the typical corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - interface
     - setup (ns)
     - hold (ns)
     - clock to output, max (ns)
     - clock to output, min (ns)
   * - strip stream
     - 0.500 / 0.353
     - 1.119 / 1.037
     - 2.061 / 2.061
     - 1.978 / 1.978
   * - pixel bus
     - none / none
     - none / none
     - 2.075 / 2.074
     - 1.839 / 1.840
   * - register port
     - -1.479 / -1.626
     - 2.255 / 2.128
     - 3.185 / 3.184
     - 2.857 / 2.859

Chip integration must therefore apply its 5% early and late cell derates to
the block's arcs, as the block's own constraints do. Without them the model's
maximum clock to output reads 0.07 ns (fast) to 0.26 ns (slow, register port)
short, and its minimum 0.07 ns to 0.23 ns long (run r06).

The test ports differ in the shift mode for two reasons besides the derates,
because the model holds the functional mode only:

* ``scan_en`` is held at 0 by case analysis in the functional mode, so the
  model has no arcs for it. Its setup (6.181 ns at the slow corner in run
  r06) and hold stand only in the block's figures.
* ``scan_in[15]`` and ``scan_out[15]`` belong to the strip-domain chain. The
  model times them against ``strip_clk``, but in the shift mode the strip
  clock root is switched onto ``core_clk``, whose path to these flops is
  longer. On the views of run r05 at the slow corner, setup was -0.812 ns in
  the model and -0.934 ns in the block, and hold 1.251 ns and 1.386 ns.

Scan timing at chip level must therefore use the shift-mode SDC with the
netlist and SPEF, not the Liberty views. ``test_mode`` is a constant in both
modes and has no figures.

The fast model's clock to output is below the slow model's at every
interface (maximum 1.478 against 3.439 ns for the strip stream, 1.483 against
3.468 ns for the pixel bus, 2.115 against 5.323 ns for the register port and
1.700 against 4.291 ns for the test ports, run r06), so each corner's view
carries its own delays.

The model also carries the block's clock tree latency as clock tree path arcs
(2.413 ns on ``core_clk`` at zero slew and the typical corner in run r05).
With an ideal
clock at the chip, OpenSTA takes that latency off the model's arcs. In a run
of the typical model of run r05 at 15 fF, ``pix_data[159]`` leaves 2.003 ns
after a propagated ``core_clk`` edge and -0.410 ns after an ideal one. The
block must therefore be timed with propagated clocks.

Release 2.0, the 150 MHz grade
------------------------------

Release 2.0 is the 150 MHz grade of the block (specification, Speed grades):
release 1.1's function in a new layout of the same outline, pins and supply
taps. Its views are written by ``make g150-views`` into
``build/g150/flow/views/`` with the same names as release 1.1's, and listed
by ``make g150-release-manifest``; the record of run r11 holds that list.
The chip takes the grade in release 1.1's place and changes:

.. list-table::
   :header-rows: 1

   * - item
     - change from release 1.1
   * - netlist, layout, abstract, timing models, parasitics
     - new, from the grade's own layout; the chip swaps all five, the LEF
       included (see abstract)
   * - constraints
     - new, one SDC per mode, with core_clk at 6.666 ns and reg_clk and
       reg_clk_out at 13.332 ns; the chip's own constraints move with them
   * - ``core_clk``
     - 150 MHz (6.666 ns) in place of 130 MHz
   * - ``reg_clk_out``
     - 75 MHz (13.332 ns) in place of 65 MHz; the AXI4-Lite master on it
       must run at that rate
   * - strip stream
     - 76% of a sweep in place of 65% (interface document, Strip stream),
       since a sweep takes 13.65 us; strip_clk stays at 100 MHz
   * - port budgets
     - unchanged in nanoseconds: strip 4.5 ns, pixel 3.1 ns, AXI 8.5 ns,
       test pins half the shift period
   * - abstract
     - the same outline, pin shapes, layers, order and obstructions, and
       the same supply taps, block for block (``make g150-abstract``). Only
       the pins' antenna data differ, because they describe the grade's own
       wiring behind each pin (355 of 387 pins), so the chip takes the
       grade's LEF with the grade, or its antenna checks read release 1.1's
       wiring.
   * - spare groups
     - a new list; the groups lie in the same squares

At the peak workload the grade draws 67.55 mW at the slow corner, with a
static drop of 0.397% on VDD and 0.426% on VSS at the sign-off sources
(run r11). Its core clock reaches the registers at 2.42 to 2.78 ns at the
slow corner and 1.54 to 1.79 ns at the typical corner, which its Liberty
views give as clock tree path arcs as in release 1.1. The SRAMs' clock pins
arrive 0.17 to 0.59 ns ahead of their read registers at the slow corner, by
design (specification, Speed grades).

Release 3.0, the four-beam derivative
-------------------------------------

Release 3.0 is the four-beam derivative ``spot_engine_b4`` (specification,
Four-beam derivative), a new part with its own outline, pins and abstract,
for heads with four laser diodes. Its views are written by ``make b4-views``
into ``build/b4/flow/views/``, named after the part
(``spot_engine_b4.gds``, ``spot_engine_b4.lef``, ``spot_engine_b4_slow.lib``
and so on, the same thirteen views as release 1.0's), and listed by ``make
b4-release-manifest``; the record of run r13 holds that list.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
   * - outline
     - 2,081.76 x 1,561.14 um (3.25 mm2); core 15 um inside the die
   * - pins
     - strip stream west, four pixel lanes east (each on its quarter of the
       core height), ``core_clk`` east at y = 775.7 um, register port,
       resets and ``reg_clk_out`` south from x = 1,753 to 2,016 um, test
       pins north above the lanes; Metal2 and Metal3
   * - layers
     - signals on Metal1 to Metal5; the abstract obstructs Metal1 to Metal5
       and TopMetal1 over the outline and draws nothing on TopMetal2
   * - supply
     - five 20 x 20 um TopMetal1 pins a rail on the north edge and five on
       the south edge, at x = 225.88 to 1,825.88 um (VDD) and 255.88 to
       1,855.88 um (VSS), 400 um apart; the chip straps them from TopMetal2
       and brings TopMetal2 to 25% to 70% density over the block
   * - clocks
     - core_clk 7.692 ns (130 MHz); reg_clk_out 15.384 ns (65 MHz);
       strip_clk 10 ns asynchronous; scan shift 40 ns on core_clk
   * - port budgets
     - strip 4.5 ns, pixel 3.1 ns, AXI 8.5 ns, test pins half the shift
       period, as the eight-beam block's
   * - test and BIST
     - eight scan chains of at most 593 flops; BIST of 16 SRAMs in 15,422
       core cycles, BIST_FAIL bits 8 to 15 read 0; BEAM_COUNT at 0x034 reads 4
   * - strip stream
     - 33% of a sweep (interface document, Four-beam derivative)
   * - spare groups
     - ``spot_engine_b4_spares.csv``, one group in each 150 um square of
       logic

At the peak workload the derivative draws 35.70 mW at the slow corner, with a
static drop of 0.269% on VDD and 0.303% on VSS at the sign-off sources, and
its core clock reaches the registers at 2.13 to 2.35 ns at the slow corner
and 1.37 to 1.53 ns at the typical corner (run r13). The SRAMs' clock pins
arrive ahead of their read registers, as in the 150 MHz grade.

The timing-model table of release 3.0 below was generated by ``make
b4-timing-model-table`` from the final database and views of run r13, with
the figures defined as for release 1.0's table (Timing models). The
derivative's clock-to-output figures differ from the block's by more than
20 ps at most ports, as release 1.0's do, and setup and hold agree in the
functional mode.

.. generated by scripts/timing_model_table.py from the final database and views of run r13

.. list-table::
   :header-rows: 1

   * - corner
     - interface
     - mode
     - setup (ns)
     - hold (ns)
     - clock to output, max (ns)
     - clock to output, min (ns)
   * - slow
     - strip stream
     - func
     - 0.295 / 0.295
     - 1.540 / 1.540
     - **3.020 / 3.168**
     - **2.995 / 2.846**
   * - slow
     - pixel bus
     - func
     - none / none
     - none / none
     - **3.295 / 3.457**
     - **2.894 / 2.751**
   * - slow
     - register port
     - func
     - -1.902 / -1.903
     - 2.977 / 2.977
     - **5.313 / 5.574**
     - **4.444 / 4.226**
   * - slow
     - test
     - shift
     - **-0.610 / 2.371**
     - **1.485 / 1.545**
     - **3.872 / 4.138**
     - **2.929 / 2.783**
   * - slow
     - test
     - func
     - -0.610 / -0.610
     - 1.485 / 1.485
     - **3.872 / 4.060**
     - **2.929 / 2.783**
   * - typ
     - strip stream
     - func
     - 0.092 / 0.092
     - 0.993 / 0.993
     - **1.938 / 2.034**
     - **1.926 / 1.830**
   * - typ
     - pixel bus
     - func
     - none / none
     - none / none
     - **2.096 / 2.199**
     - **1.833 / 1.741**
   * - typ
     - register port
     - func
     - -1.223 / -1.224
     - 1.893 / 1.893
     - **3.302 / 3.466**
     - **2.786 / 2.649**
   * - typ
     - test
     - shift
     - **-0.454 / 1.402**
     - 0.991 / 0.991
     - **2.488 / 2.645**
     - **1.849 / 1.757**
   * - typ
     - test
     - func
     - -0.454 / -0.454
     - 0.991 / 0.991
     - **2.488 / 2.610**
     - **1.849 / 1.757**
   * - fast
     - strip stream
     - func
     - 0.007 / 0.007
     - 0.674 / 0.674
     - **1.310 / 1.375**
     - **1.304 / 1.239**
   * - fast
     - pixel bus
     - func
     - none / none
     - none / none
     - **1.410 / 1.479**
     - **1.235 / 1.173**
   * - fast
     - register port
     - func
     - -0.830 / -0.830
     - 1.280 / 1.280
     - **2.156 / 2.264**
     - **1.856 / 1.764**
   * - fast
     - test
     - shift
     - **-0.337 / 0.849**
     - 0.702 / 0.702
     - **1.678 / 1.781**
     - **1.243 / 1.181**
   * - fast
     - test
     - func
     - -0.337 / -0.337
     - 0.702 / 0.702
     - **1.678 / 1.761**
     - **1.243 / 1.181**

Release 2.1, the 150 MHz grade with clock gates
-----------------------------------------------

Release 2.1 is release 2.0 with its power recovered: the same RTL, function,
clocks, port budgets, outline, pins, supply taps and layers, with clock
gates from synthesis and a new layout. Its views are written by ``make
g150lp-views`` into ``build/g150lp/flow/views/`` with release 2.0's names,
and listed by ``make g150lp-release-manifest``; the record of run r15 holds
that list. The chip takes it in release 2.0's place and changes:

.. list-table::
   :header-rows: 1

   * - item
     - change from release 2.0
   * - netlist, layout, abstract, timing models, parasitics, constraints
     - new, from release 2.1's layout; the chip swaps all six. The SDC of
       each mode has the same clocks and budgets as release 2.0's.
   * - abstract
     - the same outline, pin shapes, layers, order, obstructions and supply
       taps, block for block (``make g150lp-abstract``); the pins' antenna
       data follow the new wiring behind each pin, so the chip takes the new
       LEF with the release
   * - clocks
     - unchanged: core_clk 6.666 ns, reg_clk_out 13.332 ns, strip_clk 10 ns,
       scan shift 40 ns
   * - core clock insertion
     - 2.93 to 3.35 ns at the slow corner and 1.85 to 2.15 ns at the typical
       corner, about 0.5 ns later than release 2.0's; the Liberty views give
       it as clock tree path arcs, and the port budgets are met with it
   * - test
     - 90 clock gates, every test enable on test_mode, so scan shift and
       capture clock every flop as before; 16 chains, longest 482
   * - spare groups
     - a new list; 218 groups in the same squares

At the peak workload release 2.1 draws 53.20 mW at the slow corner against
release 2.0's 67.55 mW (79%), with a static drop of 0.355% on VDD and
0.288% on VSS at the sign-off sources (runs r14 and r15). Clock power falls
from 19.44 to 15.01 mW. On the less steep mesh of the design review (C2) it
draws 69.29 mW against 83.94 mW, with drops of 0.473% and 0.466%. The SRAMs'
clock pins still arrive ahead of their read registers at the slow corner.

The timing-model table of release 2.1 below was generated by ``make
g150lp-timing-model-table`` from the final database and views of run r15, with
the figures defined as for release 1.0's table (Timing models).

.. generated by scripts/timing_model_table.py from the final database and views of run r15

.. list-table::
   :header-rows: 1

   * - corner
     - interface
     - mode
     - setup (ns)
     - hold (ns)
     - clock to output, max (ns)
     - clock to output, min (ns)
   * - slow
     - strip stream
     - func
     - 1.706 / 1.706
     - 1.666 / 1.666
     - **3.582 / 3.759**
     - **3.490 / 3.315**
   * - slow
     - pixel bus
     - func
     - none / none
     - none / none
     - **4.148 / 4.354**
     - **3.651 / 3.470**
   * - slow
     - register port
     - func
     - -2.114 / -2.114
     - 3.471 / 3.471
     - **5.528 / 5.798**
     - **4.980 / 4.735**
   * - slow
     - test
     - shift
     - **-0.149 / 3.901**
     - **1.948 / 2.119**
     - **5.099 / 5.348**
     - 3.574 / 3.578
   * - slow
     - test
     - func
     - -0.149 / -0.149
     - 1.948 / 1.948
     - **5.099 / 5.348**
     - **3.574 / 3.395**
   * - typ
     - strip stream
     - func
     - 0.883 / 0.883
     - 1.116 / 1.116
     - **2.289 / 2.403**
     - **2.221 / 2.110**
   * - typ
     - pixel bus
     - func
     - none / none
     - none / none
     - **2.574 / 2.702**
     - **2.316 / 2.202**
   * - typ
     - register port
     - func
     - -1.351 / -1.351
     - 2.195 / 2.195
     - **3.446 / 3.618**
     - **3.120 / 2.967**
   * - typ
     - test
     - shift
     - **-0.238 / 2.240**
     - **1.270 / 1.366**
     - **3.109 / 3.264**
     - **2.303 / 2.255**
   * - typ
     - test
     - func
     - -0.238 / -0.238
     - 1.270 / 1.270
     - **3.109 / 3.264**
     - **2.303 / 2.188**
   * - fast
     - strip stream
     - func
     - 0.466 / 0.466
     - 0.769 / 0.769
     - **1.529 / 1.605**
     - **1.495 / 1.421**
   * - fast
     - pixel bus
     - func
     - none / none
     - none / none
     - **1.694 / 1.778**
     - **1.566 / 1.489**
   * - fast
     - register port
     - func
     - -0.911 / -0.911
     - 1.451 / 1.451
     - **2.251 / 2.363**
     - **2.065 / 1.963**
   * - fast
     - test
     - shift
     - **-0.262 / 1.309**
     - **0.883 / 0.946**
     - **2.002 / 2.101**
     - **1.573 / 1.503**
   * - fast
     - test
     - func
     - -0.262 / -0.262
     - 0.883 / 0.883
     - **2.002 / 2.101**
     - **1.573 / 1.494**

Release 2.2, the beam trim
--------------------------

Release 2.2 is release 2.1 with BEAM_TRIM, made as a functional ECO on
release 2.1's routed database: the same clocks, port budgets, outline, pins,
supply taps and layers, with about a thousand new cells in the sites that
fill cells held and no cell of release 2.1 moved. Its views are written by
``make trim-views`` into ``build/trim/flow/views/`` with release 2.1's names
and listed by ``make trim-release-manifest``; the record of run r16 holds
that list. The chip takes it in release 2.1's place and changes:

.. list-table::
   :header-rows: 1

   * - item
     - change from release 2.1
   * - netlist, layout, abstract, timing models, parasitics, constraints
     - new, from the ECO's database; the chip swaps all six
   * - abstract
     - the same outline, pin shapes, layers, order and obstructions
       (``make trim-abstract``); the antenna data of the pins whose nets the
       ECO routed again (``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]``,
       ``s_axi_wvalid``) follow their new wiring
   * - registers
     - BEAM_TRIM at 0x038 (Interface, BEAM_TRIM); write data bits 31 to 16
       and strobes 3 and 2 are now read
   * - constraints
     - each mode's SDC adds two-cycle paths from each beam's trim copy
       through its two adders (their assertion holds in the bench)
   * - clocks
     - unchanged: core_clk 6.666 ns, reg_clk_out 13.332 ns, strip_clk 10 ns,
       scan shift 40 ns; BEAM_TRIM's registers sit behind four byte gates
       with test enables on test_mode
   * - test
     - 82 new flops in the chains of their neighbours, 16 chains, longest 532
   * - spare groups
     - release 2.1's, every group kept

The timing-model table of release 2.2 below was generated by ``make
trim-timing-model-table`` from the final database and views, which equal
those of run r16 (``eco/beam_trim/release_2_2_manifest.txt``), with the
figures defined as for release 1.0's table (Timing models).

.. generated by scripts/timing_model_table.py (make trim-timing-model-table) from the final database and views of release 2.2, equal to run r16's by manifest

.. list-table::
   :header-rows: 1

   * - corner
     - interface
     - mode
     - setup (ns)
     - hold (ns)
     - clock to output, max (ns)
     - clock to output, min (ns)
   * - slow
     - strip stream
     - func
     - 1.706 / 1.706
     - 1.666 / 1.666
     - **3.582 / 3.759**
     - **3.490 / 3.315**
   * - slow
     - pixel bus
     - func
     - none / none
     - none / none
     - **4.149 / 4.355**
     - **3.653 / 3.473**
   * - slow
     - register port
     - func
     - -1.540 / -1.540
     - 3.631 / 3.631
     - **5.741 / 6.022**
     - **5.115 / 4.864**
   * - slow
     - test
     - shift
     - **-0.198 / 3.935**
     - **1.948 / 2.122**
     - **5.123 / 5.374**
     - 3.574 / 3.580
   * - slow
     - test
     - func
     - -0.198 / -0.198
     - 1.948 / 1.948
     - **5.123 / 5.374**
     - **3.574 / 3.395**
   * - typ
     - strip stream
     - func
     - 0.883 / 0.883
     - 1.116 / 1.116
     - **2.289 / 2.403**
     - **2.221 / 2.110**
   * - typ
     - pixel bus
     - func
     - none / none
     - none / none
     - **2.574 / 2.702**
     - **2.318 / 2.203**
   * - typ
     - register port
     - func
     - -1.021 / -1.021
     - 2.291 / 2.291
     - **3.565 / 3.742**
     - **3.193 / 3.036**
   * - typ
     - test
     - shift
     - **-0.264 / 2.262**
     - **1.271 / 1.367**
     - **3.122 / 3.278**
     - **2.303 / 2.256**
   * - typ
     - test
     - func
     - -0.264 / -0.264
     - 1.271 / 1.271
     - **3.122 / 3.278**
     - **2.303 / 2.188**
   * - fast
     - strip stream
     - func
     - 0.466 / 0.466
     - 0.769 / 0.769
     - **1.529 / 1.605**
     - **1.495 / 1.421**
   * - fast
     - pixel bus
     - func
     - none / none
     - none / none
     - **1.696 / 1.780**
     - **1.567 / 1.490**
   * - fast
     - register port
     - func
     - -0.721 / -0.721
     - 1.508 / 1.508
     - **2.320 / 2.436**
     - **2.101 / 1.997**
   * - fast
     - test
     - shift
     - **-0.283 / 1.320**
     - **0.883 / 0.947**
     - **2.007 / 2.106**
     - **1.573 / 1.503**
   * - fast
     - test
     - func
     - -0.283 / -0.283
     - 0.883 / 0.883
     - **2.007 / 2.106**
     - **1.573 / 1.494**

Release 2.3, the trimmed grade built from RTL
---------------------------------------------

Release 2.3 is release 2.2's function built again from RTL with a power
patch: the same clocks, port budgets, registers, outline, pins, pin order,
supply taps and layers, and a new layout, clock tree and netlist. Its views
are written by ``make g150t-views`` into ``build/g150t/flow/views/`` with
release 2.2's names and listed by ``make g150t-release-manifest``;
``grade150t/release_2_3_manifest.txt`` holds run r17's list, and
``check-release-2.3`` compares a rebuild with it. The chip takes it in
release 2.2's place and changes:

.. list-table::
   :header-rows: 1

   * - item
     - change from release 2.2
   * - netlist, layout, abstract, timing models, parasitics, constraints
     - new, from release 2.3's own build; the chip swaps all six
   * - abstract
     - the same outline, pin shapes, layers, order and obstructions
       (``make g150t-abstract``); the pins' antenna data follow the new
       wiring
   * - registers, pixel bus
     - unchanged
   * - constraints
     - each mode's SDC has two-cycle paths from each beam's trim copy, as
       release 2.2's, named by the copies alone since the adders have no
       hierarchy of their own
   * - clocks
     - unchanged periods; a new tree, core clock insertion about 0.3 to 0.4
       ns shorter than release 2.2's, and four gates of the RTL in front of
       the mesh captures with test enables on test_mode
   * - test
     - new chains from the new layout, 16 chains
   * - spare groups
     - 218 groups, new places

The timing-model table of release 2.3 below was generated by ``make
g150t-timing-model-table`` from the final database and views of run r17,
with the figures defined as for release 1.0's table (Timing models).

.. generated by scripts/timing_model_table.py (make g150t-timing-model-table) from the final database and views of release 2.3, run r17

.. list-table::
   :header-rows: 1

   * - corner
     - interface
     - mode
     - setup (ns)
     - hold (ns)
     - clock to output, max (ns)
     - clock to output, min (ns)
   * - slow
     - strip stream
     - func
     - 1.628 / 1.628
     - 1.443 / 1.443
     - **3.289 / 3.453**
     - **3.186 / 3.027**
   * - slow
     - pixel bus
     - func
     - none / none
     - none / none
     - **3.704 / 3.887**
     - **3.141 / 2.986**
   * - slow
     - register port
     - func
     - -1.994 / -1.994
     - 3.461 / 3.461
     - **5.404 / 5.668**
     - **4.738 / 4.505**
   * - slow
     - test
     - shift
     - **-0.117 / 5.708**
     - **1.374 / 1.622**
     - **4.917 / 5.158**
     - **3.292 / 3.129**
   * - slow
     - test
     - func
     - -0.117 / -0.117
     - 1.374 / 1.374
     - **4.917 / 5.158**
     - **3.292 / 3.129**
   * - typ
     - strip stream
     - func
     - 0.870 / 0.870
     - 0.947 / 0.947
     - **2.075 / 2.179**
     - **2.000 / 1.900**
   * - typ
     - pixel bus
     - func
     - none / none
     - none / none
     - **2.332 / 2.446**
     - **2.001 / 1.901**
   * - typ
     - register port
     - func
     - -1.273 / -1.273
     - 2.181 / 2.180
     - **3.339 / 3.504**
     - **2.967 / 2.821**
   * - typ
     - test
     - shift
     - **-0.179 / 3.370**
     - **0.944 / 1.089**
     - **2.989 / 3.136**
     - **2.116 / 2.011**
   * - typ
     - test
     - func
     - -0.179 / -0.179
     - 0.944 / 0.944
     - **2.989 / 3.136**
     - **2.116 / 2.011**
   * - fast
     - strip stream
     - func
     - 0.505 / 0.505
     - 0.646 / 0.646
     - **1.369 / 1.437**
     - **1.333 / 1.266**
   * - fast
     - pixel bus
     - func
     - none / none
     - none / none
     - **1.555 / 1.632**
     - **1.355 / 1.289**
   * - fast
     - register port
     - func
     - -0.860 / -0.860
     - 1.450 / 1.450
     - **2.159 / 2.266**
     - **1.954 / 1.858**
   * - fast
     - test
     - shift
     - **-0.189 / 2.044**
     - **0.686 / 0.761**
     - **1.936 / 2.030**
     - **1.430 / 1.360**
   * - fast
     - test
     - func
     - -0.189 / -0.189
     - 0.686 / 0.685
     - **1.936 / 2.030**
     - **1.430 / 1.360**

Releases 1.2, 2.4 and 3.1, the repaired parts
---------------------------------------------

Releases 1.2, 2.4 and 3.1 take the places of releases 1.1, 2.3 and 3.0 with
the same clocks, port budgets, registers, outline, pins, pin order, supply
taps and layers, and a new layout, clock tree and netlist. Their views are
written by ``make g130-views``, ``g150t-views`` and ``b4-views`` into
``build/g130/flow/views/``, ``build/g150t/flow/views/`` and
``build/b4/flow/views/`` with the earlier names, and
``grade130/release_1_2_manifest.txt``, ``grade150t/release_2_4_manifest.txt``
and ``b4/release_3_1_manifest.txt`` hold run r24's lists, which
``check-release-1.2``, ``-2.4`` and ``-3.1`` compare a rebuild with. What the
chip sees change:

* The stream source can send each sweep's lines in any interleaving, beam by
  beam included, and sweeps then start every 2,048 core cycles. A beam may
  run at most one line ahead (interface document, Strip stream).
* A strip reset reaches the strip domain two strip edges after the pin and
  a register reset reaches the register outputs two core edges after it;
  strip_clk and the core clock must run while either is asserted, as at
  power-up. The ports close with the pins: ``strip_ready``, the AXI
  readies, BVALID and RVALID fall at once, and no transfer is taken while
  a pin is low.
* ``rst_core_n`` asserted alone must stay low until the core has entered
  reset, at most 64 core cycles.
* BIST_BUSY stays 1 until BIST_DONE is set, and LINE_START is taken at the
  rise of RUN.
* Every short or long strip line taken after a clear of STRIP_ERROR sets
  it again, and a line taken a few cycles before the clear may set it
  after the clear.
