Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second reading of the plan added cases S1 to S6.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Severity is one of: breaks a requirement, likely breaks a requirement, costs
margin.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The register reset held the divider, so reg_clk stopped and the
       register domain's reset synchronizer never saw an edge to release on.
       Held by the raw pin instead, the divider would restart asynchronously.
     - breaks a requirement
     - The divider runs through the register reset and is cleared only at the
       edge where the core-clock copy of the reset is released. The register
       domain is released two reg_clk edges later.
     - bench run ``reset_reg``; four-state run with no unknown reg_clk_out or
       control output after reset
   * - R2
     - With three link registers beam b + 1 got the residue of pixel x - 4.
     - breaks a requirement
     - Exactly two registers from beam b's loop register to beam b + 1's
       precompute register.
     - bench run ``workload``, every pixel of all eight lanes against the
       model with nonzero residues
   * - R3
     - A port accepted transfers after its logic's reset had started, so a mesh
       write was answered OKAY and lost, and strip beats were taken.
     - breaks a requirement
     - The core enters reset only after the register port has stopped
       accepting and the strip port has stopped (``link_held``).
     - bench runs ``reset_core`` and ``reset_strip``
   * - R4
     - A reset that cleared the whole buffer handshake freed a half still
       being printed, and the stream overwrote it.
     - breaks a requirement
     - One resynchronisation rule (Buffer link): the running sweep completes
       before any half is cleared on either side.
     - bench runs ``reset_strip`` and ``reset_core``
   * - R5
     - BIST switched port A's clock under live strip writes and left every
       half marked full with March data in it.
     - breaks a requirement
     - mbist holds the link before any BIST enable, strip SRAMs are read
       through port B only, and the link is resynchronised after the run.
     - bench run ``bist``; netlist BIST simulation of all 24 SRAMs within
       50,000 cycles; crossings in the bist mode
   * - R6
     - The single-port macro's 6.45 ns clock-to-output leaves under 0.4 ns in
       one cycle.
     - likely breaks a requirement
     - Two-cycle mesh reads with a multicycle of 2 on this path only (see S1).
     - RTL assertion in ``mesh_store``; placed and signed-off timing in func
       and bist
   * - R7
     - Ten macro rows with 80 um channels need more core height than a 62%
       outline gives.
     - likely breaks a requirement
     - 50 um beam channels and one shared residue channel, a stack of about
       1,850 um.
     - floorplan script and the project's floorplan check
   * - R8
     - Beam channels holding bit_window logic are too full to route under 740
       macro pins.
     - likely breaks a requirement
     - Only write, capture and hold cells in a channel; bit_window in the east
       band.
     - global route with no overflow, congestion map with the first routed run
   * - R9
     - Four single-port macros do not fit in one row of the east zone.
     - costs margin
     - A 2 x 2 block in the south-east corner around a shared channel.
     - floorplan script and the layout picture
   * - S1
     - With the mesh macro enabled for two edges, it starts a second read at
       the middle edge, and capture two cycles after the first read edge is
       only one cycle after the second, so the multicycle of 2 is false.
     - breaks a requirement
     - The enable is high for the read edge only, no access is made at the
       middle edge, and the capture register loads at the second edge.
     - RTL assertion in ``mesh_store`` (no access at the middle edge, capture
       only at the second), active in every bench run
   * - S2
     - Discarding each beam's beats until its own next line end after a core
       reset left beam 0 one sweep ahead of the others for good, and dropped a
       complete sweep when the stream was idle between lines.
     - breaks a requirement
     - The strip side keeps each beam's line count through a core reset and
       resumes every beam on the newest sweep that no beam has begun (Line
       rule).
     - bench run ``reset_core``, checked against the model
   * - S3
     - A strip reset alone cleared one side's toggles, so a half read an even
       or odd number of times came back full or empty by chance, and the
       plan's two rules contradicted each other.
     - breaks a requirement
     - Either reset takes the link out of service, the running sweep
       completes, and both sides clear their toggles through the
       hold and held handshake before traffic resumes.
     - bench run ``reset_strip``
   * - S4
     - A mesh write accepted before a core reset waited for a free slot and
       was cleared by the reset, so its response never came or came for a
       write that was lost.
     - breaks a requirement
     - Core reset entry waits until the register domain reports that nothing
       accepted is outstanding.
     - bench run ``reset_core`` with a mesh write in flight
   * - S5
     - Passing e >>> 1 to both neighbours lost one unit for every odd
       residue, so a constant fraction of 1/256 never produced code 1 and every
       edge was biased one way.
     - breaks a requirement
     - e >>> 1 goes to the next pixel and e - (e >>> 1) to the next line.
     - model self-test with a constant small fraction; bench run ``workload``
   * - S6
     - The register clock stopped during its own reset, so a register domain
       that enters reset on its clock, and the master on reg_clk_out, never
       entered it.
     - breaks a requirement
     - The divider keeps running through the register reset, the register
       domain enters reset asynchronously, and the reset must last at least
       4 reg_clk cycles.
     - bench run ``reset_reg`` (reg_clk_out toggles throughout)

Findings at closure
-------------------

A reading of the frozen design's sign-off run (r05) added cases C1 to C6.
Their figures before and after are in the record of run r06.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Power and drop averaged the whole ``workload`` run, mesh loading,
       start-up and drain included, so the drop limit was not judged at the
       peak load.
     - likely breaks a requirement
     - The run marks a window in which all eight lanes are valid every cycle
       and the strip takes a beat every cycle, on the steepest accepted mesh
       and a bitmap that toggles every pixel. Sign-off's power and drop and
       the idle check use that window alone.
     - bench run ``workload`` (fails if a lane or the strip idles in the
       window); sign-off power and ir
   * - C2
     - The steepest mesh is not the mesh of highest power: with slopes this
       close to one pixel per pixel the fraction, codes and residues hardly
       change along a line.
     - costs margin
     - None in the design. The requirements define the peak load with the
       steepest mesh, and sign-off judges that. A less steep mesh drew 30%
       more power, and its drop at 1.25 times that power is still within the
       limit (verification document, Peak workload).
     - sign-off power and ir on a copy with the less steep case
   * - C3
     - Hold was repaired in the functional mode alone, so scan paths had 15 ps
       at the fast corner, less than the 33 ps that the GDS fill takes off
       some hold paths.
     - likely breaks a requirement
     - Hold is repaired in the shift and BIST modes too, each in a session of
       its own after the ECO, with the same 0.10 ns margin.
     - sign-off slack; ``make fill-timing``
   * - C4
     - The sign-off command runs the kit's global TopMetal2 density rule on a
       block that must leave TopMetal2 to the chip.
     - breaks a requirement (tool)
     - None in the block. The item stays open with a ``tool:`` reason, and
       the integration notes give the TopMetal2 density that the chip must
       bring.
     - sign-off drc (open item)
   * - C5
     - The three hand-off SPEF files were one nominal extraction, so the slow
       and fast views carried the same wires.
     - costs margin
     - The views are extracted with sign-off's rules and via resistances,
       with capacitance scaled to each corner.
     - ``make timing-model-table``
   * - C6
     - Two layout steps used commands that only one layout tool has, inside
       the layout scripts.
     - costs margin
     - Both moved behind two procs in the tool folder's hooks.
     - whole flow rebuild (repair results unchanged)

The 150 MHz speed grade
-----------------------

The plan of the 150 MHz grade and the draft of its limits were read against
the requirements, release 1.1 and its sign-off timing, at limits and mode
changes and against the budgets. The findings below carry the ids S1 to S5
of that reading; they are not the plan's S rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - In BIST a strip SRAM's B_DOUT is launched by B_BIST_CLK from the
       mbist clock tree, but the kit's Liberty has a B_DOUT arc from B_CLK
       alone, so the bist mode times the beam tree's launch. A mbist clock a
       few hundred ps later than the beam clock fails March reads at
       150 MHz unseen. The 130 MHz releases have the same gap.
     - likely breaks a requirement, unseen
     - In the 150 MHz grade the strip SRAMs' A_BIST_CLK and B_BIST_CLK take
       ``beam_clk[b]``, as the residue and mesh SRAMs take their own clocks,
       and the macro clock step moves them with B_CLK. For releases 1.0 and
       1.1 the gap is measured and stays a listed weakness.
     - 150 MHz: ``make g150-macro-clocks`` (the three pins on one net in the
       final netlist) and sign-off slack in bist. 130 MHz:
       ``check-bist-clock-1.0`` and ``check-bist-clock-1.1`` (run r09)
   * - S2
     - The core reset's release reached about 6,800 reset pins through 35
       buffers in series. Its recovery slack of 1.02 ns at 130 MHz would be
       0.03 ns at 6.666 ns before any flop is added or moved.
     - likely breaks a limit
     - The release is built in layout as a placed buffer tree, eight loads a
       buffer at the two lowest levels and four above, which repair leaves
       alone.
     - recovery and removal slack per mode and corner in the grade's
       sign-off; bench runs ``reset_core`` and ``reset_core_quiet``
   * - S3
     - The SRAM read registers lay up to 750 um from their DOUT pins, and the
       plan counted 0.1 ns of setup where the scan flop needs 0.32 to
       0.35 ns.
     - likely breaks a limit on 242 endpoints
     - The read registers are placed beside their DOUT pins by query and held
       before global placement, and each SRAM's clock pins lead the read
       registers' by about 0.25 ns.
     - read-register distances and macro clock leads (``make
       g150-macro-clocks``); the read path class at placement and in
       sign-off (run r10)
   * - S4
     - The bench's period comes from the design file. With the 130 MHz file
       the workload, BIST and reset runs and the activity for power would all
       run at 130 MHz and pass.
     - likely breaks a requirement, unseen
     - The grade has its own design file with core_clk at 6.666 ns.
     - ``make g150-workload-period``: the workload window over its core
       cycles is 6.666 ns within 1%, and the check fails on release 1.1's
       bench figures (7.690 ns)
   * - S5
     - The crossings were bounded at 7.692 ns, longer than the new period,
       and the hand-off list left out the SDC views, which carry the clocks.
     - costs margin inside the block; breaks the chip's timing at
       integration
     - The grade's limits bound crossings at 6.666 ns, its constraints take
       the bound from the clock's period, and its views include the SDC of
       each mode. The integration notes list the chip's clock changes.
     - sign-off sdc and exceptions; the grade's manifest and integration
       notes (Release 2.0)

The four-beam derivative
------------------------

The plan of the four-beam derivative and the draft of its limits were read
against the requirements, the released documents, RTL and floorplan scripts
and the kit's macro sizes, at the derivative's hazards in ordinary operation
and at mode changes. The findings carry the ids D1 to D3 of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The west stack is 60 + 702.83 + 40 + 702.83 = 1,506 um wide, so the
       east zone is about 540 um. A beam band level with its SRAM row would
       be 540 x 192 um and about 90% full once the tree, repair and spares
       are in, while every north-south wire of the block crosses the same
       zone.
     - likely breaks placement and routing
     - Zone widths from the real stack. The four bands share the full core
       height beside the stack, each lane's pins on a quarter of the east
       edge, and the shared units sit between the residue rows and the mesh
       row and beside the register port's pins.
     - ``make b4-bands`` at the trial placement's stage: placed density of
       each band and of the east zone, strip read (read registers to the
       beam) and residue link slack per band, the check seen to fail at a
       10% density limit; global route without overflow (runs r12, r13)
   * - D2
     - ``sweep_seq`` added 9 - BEAMS after a sweep's last beam, so four beams
       stepped 8 lines a sweep and the second sweep read the mesh at line 8
       for a head on line 4.
     - breaks the function
     - L = LINE_START + BEAMS n + b in the specification, the RTL (patch
       10_line_step) and the patched model; unchanged for eight beams.
     - bench run ``lines`` of the derivative (lines 4 to 7 in sweep 1 from
       LINE_START 0, and from LINE_START 250 across a mesh row), every pixel
       against the model; without the patch it fails at lane 0, sweep 1
   * - D3
     - The floorplan script looped over beams 0 to 7 and pixel bits up to
       159 and placed the mesh as a 2 x 2 block in the south-east corner,
       which with four beams would stop the flow or overlap the lower residue
       row.
     - stops the flow, or an illegal macro placement
     - The floorplan takes the beam count from the netlist, and the mesh
       arrangement (block or row) and the lane pins (rows or bands) from
       settings. The floorplan check reads the same settings.
     - the derivative's macro placement legal (sign-off macros and
       placement, ``make b4-check_floorplan``); releases 1.0, 1.1 and 2.0
       equal to their manifests (``check-release-1.0``, ``-1.1``, ``-2.0``)

Power recovery of the 150 MHz grade
-----------------------------------

The plan of release 2.1 was read against release 2.0's RTL, its netlist and
sign-off's power of each instance on the peak workload. The findings carry
the ids P1 to P3 of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan counted the 768 SRAM read registers beside the DOUT pins
       (3.94 mW) among the registers that load only when their SRAM is read,
       but they have no enable (``b_dout`` and ``a_dout`` load every cycle),
       so synthesis cannot gate them. An enable added by a patch would put a
       gate's 0.23 to 0.26 ns on the B_DOUT path, which limits the grade.
     - makes the plan's figure untrue, costs margin on the limiting path
     - The read registers stay ungated, and the estimate is made without
       them.
     - the power table by register group of releases 2.0 and 2.1 (read
       registers' power unchanged); the read path classes' sign-off slack
       against release 2.0's (run r14)
   * - P2
     - BIST compares the same ``b_dout`` and ``a_dout`` registers, reading
       through the BIST ports while the functional read enables stay low
       and test_mode is 0. A gate opened by the functional read would keep
       the last functional word, and every strip SRAM and every residue port
       A read would fail.
     - breaks a requirement
     - No register that BIST reads is gated on a functional enable alone.
       The mesh capture registers, which BIST also reads, load on a capture
       that both kinds of read raise.
     - ``make g150lp-bist-faults``: BIST on the gated netlist with one read
       data bit of each of the 24 SRAMs stuck in turn, each found by its own
       BIST_FAIL bit alone; ``g150lp-bist-netlist`` and the bench's ``bist``
       run in sign-off
   * - P3
     - The power goal was a round 85% rather than a figure derived from the
       levers. What synthesis can gate, with each group's duty read from the
       RTL and the workload, is 11.6 mW of flops, about 11.0 mW saved after
       about 90 gates, plus up to about 4 mW of leaf clock buffers, so about
       52.5 to 56.5 mW. The plan also said that the mesh column terms already
       save power behind the beam gates, but every beam gate is open
       throughout the peak window.
     - makes the plan's figures untrue
     - A table by register group (flops, power, duty, gates, gate power)
       gives the estimate, and the goal of 57.4 mW leaves about 0.9 mW for
       the gates' cost and the estimate's error. The project's documents
       make no claim of savings behind the beam gates.
     - ``scripts/power_table.py`` on sign-off's power of each instance and
       the workload's activity, before and after, at the trial (placed,
       with the clock tree) and at sign-off (run r14); the table refuses bad
       inputs (``g150lp-power-table-bad``)

The beam trim (release 2.2)
---------------------------

The plan of release 2.2 was read against the requirements and the rest of
the plan, with cases worked through in ordinary operation, at limits,
resets and mode changes, and against the budgets. The findings carry the
ids T1 to T5 of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The first draft added t_b to each output code and clamped the sum to
       0 to 15. With t_3 = +6 a pixel of code 13 left with 15, so its edge
       moved 2/16 instead of 6/16 pixel, and the untrimmed residue never
       carried the rest. At t = 7 seven of the 16 codes clamp, at t = -8
       eight, and on a flat mesh the error repeats along the line.
     - breaks a requirement
     - The trim moves the beam's source position, P_b = 256 x + (D >>> 8) +
       16 t_b, before the bit, fraction, code and residue are formed, so it
       is diffused like any offset and nothing clamps it. Since the trim
       adds the same amount to every column, the slopes keep their values
       and only the first window word and the accumulator's start take it.
     - bench runs ``trim_lines`` (every beam at -8, -1, 1 and 7, positions
       moved past both line ends, a residue chain across beams with
       different trims) and ``workload_trim`` against the model
   * - T2
     - New flops hung on the nearest register clock leaf: the trim's loads
       lie up to about 1,800 um from the register file's leaves, a leaf of
       about 7 sinks taking 32 more fails its slew, a leaf behind another
       field's gate loads BEAM_TRIM only when that field is written, and any
       gate or leaf buffer added to mend it failed the frozen table.
     - breaks a requirement
     - BEAM_TRIM's flops sit behind their own byte gates (test enable on
       test_mode), whose clocks come from ungated register clock leaves with
       room or a new leaf buffer; each beam's copy flops take leaves of that
       beam's clock that no synthesis gate sits before, with room, or a new
       leaf buffer; every added clock cell is listed as the tree's only
       addition.
     - sign-off's frozen, electrical and timing checks; the leaf report
       (``make trim-clock-leaves``); the bench's write of each byte alone
       (``trim_registers``, ``trim_bound``)
   * - T3
     - With the trim read straight from the register-domain field, a
       register reset alone while beam 0 prints at t_0 = +5 clears the field
       through its asynchronous clears, a path that no check times, and a
       group can leave with a trim that is neither +5 nor 0.
     - breaks a requirement, unseen by RTL simulation
     - Each beam takes a core-domain copy at the start of each sweep,
       loaded through its data input. No reset changes a trim in the middle
       of a sweep.
     - bench runs ``trim_reset_reg`` and ``trim_reset_core`` (each reset
       alone in mid-traffic, an access in the first cycle after it); sign-off
       timing of the copy's load path
   * - T4
     - Copying the read data register's whole fan-in cone re-made every
       register's read multiplexer, removing every gate that drives nothing
       would have swept all spare groups, the adders alone took the cells
       estimated, and a chain of 850 flops taking 32 more would reach 882.
     - costs area and breaks the spare rule and the plan's scan target
     - The patch goes in by difference (kept modules of the patched
       synthesis, each port tied to the net it means in release 2.1's
       database), the cells that it replaces are taken over by name, spare
       groups stay, the cell goal comes from a trial, and new flops join the
       chain of their neighbours within 850.
     - sign-off's frozen table and goals on cells added and moved; own
       checks of spare groups per square and of chain lengths after the ECO
       (``trim-layout-checks``, ``trim-chains``)
   * - T5
     - Freezing every unchanged cell's placement while new cells take
       filler sites fails on filler, the goal on moved cells is then zero by
       construction, and the LEF could stay release 2.1's only if no port
       net were routed again, which nothing held.
     - makes the frozen check fail or the hand-off untrue
     - Filler is left out of the frozen placement; no logic, clock, spare
       or decap cell moves (a goal of none moved); the LEF is written again,
       compared with release 2.1's and swapped by the chip.
     - sign-off's frozen check and goals; the abstract comparison with
       release 2.1's (``trim-abstract``, pins, shapes, antenna data) and its
       failure on a moved pin

The trimmed grade built from RTL (release 2.3)
----------------------------------------------

The plan of release 2.3 was read against the requirements and the rest of
the plan, with cases worked through in ordinary operation, at limits,
resets and mode changes, and against the budgets. The findings carry the
ids L1 to L5 of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At placement the clock is ideal, so a new gate's enable path shows
       the whole period, while a gate with a subtree leads its flops by
       about 0.5 ns and the fill cost release 2.2 0.12 ns more. A hold beside
       the dither loop (about 0.4 ns left) passes at placement and fails at
       sign-off.
     - breaks a requirement
     - No hold sits beside the loop: the holds are the strip read captures,
       whose enable comes from a register a cycle ahead, and the mesh
       captures' gate. Each new gate's enable and each changed group is
       timed at placement and on the final layout's wires, and kept only
       with +0.2 ns on the final layout and with the fill.
     - ``g150t-path-classes`` (strip capture gates +4.77 ns, mesh capture
       gates +2.91 ns, dither codes +0.266 ns, dither residues +0.569 ns,
       residue store words +0.636 ns on the final layout);
       ``g150t-own-fill-timing`` at +0.2 ns; sign-off slack
   * - L2
     - ``workload_trim`` moves about 6 of 160 bus bits a cycle; a gate on
       dither registers is credited on five still beams and costs power on
       random data.
     - makes the recovery's claim untrue
     - Every change is judged by register group and beam on the active
       workload as well, and the less steep mesh and the active workload
       may not rise above release 2.2's figures.
     - ``g150t-power-recovery`` (``make measure-2.2 measure-2.3``,
       ``scripts/measure_table.py``), with the static drop of each run
   * - L3
     - Holds outside the line on the fraction, code or residue would hold
       values that the next pixel, the next beam and the residue store still
       use; the trim adders' inputs move once in 64 cycles.
     - breaks a requirement
     - No dither register is held. The bit path's reads were already held
       outside the line in release 2.2's RTL; the patch holds only the read
       captures between reads, which the macro's output keeps anyway. The
       trim adders were left alone.
     - bench runs ``trim_lines`` and ``workload_trim`` and the locked runs
       against the model (``g150t-bench``)
   * - L4
     - Release 2.3's gate and tree settings in shared stage scripts would
       change release 2.1's tree and names, and release 2.2's ECO with them.
     - breaks released parts
     - Release 2.3's flow steps and settings are copies in
       ``grade150t/flow``; no stage script of release 2.1 changed.
     - ``check-release-2.1`` and ``check-release-2.2`` in ``make signoff``
       and in release 2.3's own checks
   * - L5
     - A hold forced open reloads the same value and changes no port, so
       neither the bench nor an undecided proof catches it.
     - fails the mutant check or leaves the patch untested
     - Each hold has an assertion of the cycles in which its group must not
       load (``strip_capture_held``, ``capture_gated``).
     - ``g150t-power-mutants``, 14 of 14 caught, the forced-open holds by
       their assertions; sign-off's mutants over all modules
