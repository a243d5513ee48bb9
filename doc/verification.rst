Verification
============

The top-level testbench (``tb/spot_engine_tb.sv``) drives the ports only: an
AXI4-Lite master on ``reg_clk_out``, a strip stream source on its own
asynchronous 10 ns clock and a pixel bus monitor. Every printed group is
compared with the expected output of the reference model
(``model/spot_model.py``), which ``tests/gen_cases.py`` writes into
``tests/cases``. The model follows the specification bit for bit and has a
self-test (``python3 model/spot_model.py --self-test``) that fails under the
old residue split, where both neighbours received e >>> 1.

Checks that hold in every run:

* each lane starts exactly 4 b cycles after ``pix_sweep_start`` and carries
  2,048 consecutive groups, with data 0 and no unknown valid outside them,
* no sweep starts that the run did not plan,
* ``reg_clk_out`` has one core cycle per phase, except one stretched low phase
  at the release of the register reset,
* AXI4-Lite handshakes follow the interface document.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - run
     - what it does and checks
     - design review
   * - ``workload``
     - Peak load: steepest mesh (nodes of plus and minus 128 pixels
       alternating), a bitmap that toggles every pixel, strip fill running,
       three sweeps back to back, lines across the mesh clamp. Every pixel
       checked. Prints ``FIGURE sweep_cycles``, the longest time between
       two sweep starts in core cycles, and the peak window (see Peak
       workload).
     - R2, S5
   * - ``reset_core``
     - Core reset in mid-sweep and mid-stream with an accepted MESH_DATA
       write in flight. No READY and no ``strip_ready`` during the reset,
       ``strip_ready`` low when the lanes fall silent, the write answered and
       kept, registers kept, an access in the first register cycle after
       release, and the beams resume on the stream sweep that the line rule
       gives.
     - R3, R4, S2, S3, S4
   * - ``reset_core_quiet``
     - Core reset in mid-sweep with the register port idle and beats being
       taken; ``strip_ready`` must already be low when the core enters reset.
     - R3
   * - ``reset_strip``
     - Strip reset alone in mid-sweep: the running sweep completes bit-exact,
       the stream restarts and the next sweep is checked.
     - R4, S3
   * - ``reset_reg``
     - Register reset alone in mid-sweep for 6 register cycles: reg_clk_out
       keeps toggling, the port is closed, register state returns to reset
       values, an access in the first cycle after release, the running sweep
       completes and no other starts.
     - R1, S6
   * - ``bist``
     - BIST_GO with the stream active: ``strip_ready`` stays low through the
       run, BIST_DONE, BIST_PASS and BIST_FAIL 0, BIST_CYCLES between 15,359
       and 50,000, the mesh reads 0 afterwards, then a mesh reload and a sweep
       with zero residues.
     - R5
   * - ``mesh_write``
     - Mesh writes and MESH_DATA reads during sweeps, index wrap, strobes.
     - R6, S1
   * - ``strip_errors``
     - A long line and a short line, STRIP_ERROR set and cleared by writing 1,
       later lines correct.
     -
   * - ``late_line``
     - Beam 7's line of a sweep held back: the sweep must not start until it
       is complete.
     -
   * - ``idle``
     - RUN set, no strip data, the register port polled; gives the idle power
       window.
     -
   * - ``registers``
     - Reset values, read-only fields, strobes, unmapped addresses, address and
       data in either order, write before read, walking patterns through every
       mesh SRAM.
     -

The mesh read timing of finding S1 is held by assertions in ``mesh_store``
(no access at the middle edge, capture only after an idle middle edge), which
are live in every run. ``tb/mesh_macro_check.sv`` also watches the macro pins
in the project's own simulator runs; sign-off's bench leaves it out because it
binds into the design.

Peak workload
-------------

The peak load is all eight beams at full rate on a bitmap that toggles every
pixel, at the steepest mesh, with strip fill running. The ``workload`` run
prints it and marks a window in which every part of it holds. Sign-off's power
and drop checks and the idle-power check (``make check-idle-power``) average
over that window alone, whose bounds the bench prints as ``FIGURE
workload_from_ns`` and ``FIGURE workload_to_ns``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part of the load
     - how the run meets it
   * - eight beams at 4 pixels per cycle
     - ``pix_valid`` is all ones in every core cycle of the window. The window
       lies in the second sweep, the first in which beam 0 takes residues from
       a line above.
   * - bitmap
     - even beams print 0x5555... and odd beams 0xAAAA..., so every bitmap
       bit differs from its neighbours on every beam, and the strip data
       inverts at every beat.
   * - steepest accepted mesh
     - rows 0, 1, 122 and 123 hold 0x7FFF (127.996 pixels) in even columns
       and 0x8000 (-128 pixels) in odd columns. Adjacent nodes are 255.996
       pixels apart, the most that a 16-bit node allows below the 256 pixels of
       the specification (Source position). Each pair of rows holds the same
       nodes, so every line printed, at the mesh clamp and after the wrap to
       line 0, has slopes of 65,535/65,536 pixel per pixel.
   * - strip fill
     - the stream interleaves the eight beams beat by beat. The window opens at
       the first beat taken once all lanes are valid and closes when the first
       line of that stream sweep is complete, because the strip side then waits
       for a half that the running sweep still prints.

The fill of a sweep takes 1,024 strip cycles, about 1,330 core cycles, against
2,048 core cycles of printing, so it fits inside a sweep. It begins as soon as
the sweep before frees its halves, about 53 core cycles before all lanes of the
next sweep are valid, and its last 7 beats, the final beats of beams 1 to 7,
wait for the halves of that sweep. The window is the part between. The bench
fails the run if a lane is low in any core cycle of the window, if the strip
takes no beat for more than 3 strip cycles in a row inside it, or if it is
shorter than 1,000 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - run
   * - window
     - 37,539 to 47,298 ns
     - r06, sign-off bench
   * - core cycles in the window (``workload_core_cycles``)
     - 1,269
     - r06, sign-off bench
   * - core cycles with all eight lanes valid (``workload_full_lane_cycles``)
     - 1,269
     - r06, sign-off bench
   * - strip beats taken (``workload_strip_beats``)
     - 976
     - r06, sign-off bench
   * - longest stretch without a beat (``workload_longest_beat_gap``)
     - 0 strip cycles
     - r06, sign-off bench
   * - power, slow corner
     - 58.50 mW (44.25 internal, 14.16 switching, 0.085 leakage, 4.70 of it
       in macros)
     - r06, sign-off power
   * - static drop at that power
     - VDD 0.342% (3.69 mV), VSS 0.353% (3.81 mV)
     - r06, sign-off ir
   * - idle standard-cell power
     - 4.9% of the window's (2.103 against 42.922 mW)
     - r06, own check ``check-idle-power``

Run r06 is the whole sign-off run of release 1.0 (now ``make signoff-1.0``), whose
record lists the commands.

Static drop is linear in the current drawn, so at 1.25 times the peak power
the drop is 0.427% (4.61 mV) on VDD and 0.441% (4.76 mV) on VSS, against the
limit of 2%.

Note that the steepest mesh is not the mesh of highest power. With slopes this
close to one pixel per pixel the fraction of the source position hardly
changes along a line, so the codes, the residues and the printed bit are
nearly constant. A mesh whose line slopes lie between 0.945 and 1 pixel per
pixel, from nodes of opposite sign in rows r and r + 1, drew 75.63 mW in the
same window, with drops of 0.536% (5.79 mV) on VDD and 0.499% (5.39 mV) on VSS,
or 0.670% and 0.623% at 1.25 times that power. That was ``signoff run
--only power,ir`` on the layout of run r05, on a copy of the project with that
peak case, beside 58.37 mW for the steepest mesh on the same layout.

Mutants
-------

The sign-off command's mutant check passes with 90.0% of the general draw and
95.0% of the control draw caught. Four mutants survive. Each was put into a
copy of the RTL by hand and the port traces of all runs compared:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - ``residue_store`` bit 6 of ``next_position`` inverted in the compare
       with 2,048
     - the compare depends only on bits 12 and 11, so the change is
       equivalent
   * - mesh SRAM 2 capture bit 20 stuck at 0 on its hold path
     - every reader samples the capture register on the edge after it loads,
       at a fixed latency, so the held value is never read
   * - ``strip_ready`` ignoring ``stopped``
     - it raises ``strip_ready`` one strip cycle earlier after a
       resynchronisation; the accepted beats are the same, and the
       specification sets no latency from resume to ready
   * - ``mbist`` element bit 1 inverted in the March state
     - it acts only in states where every memory enable is low, and the
       element is cleared before the March starts, so it is equivalent

Netlist checks
--------------

The project's own simulations of netlists:

* ``make scan-shift`` flushes a pattern through every chain of the routed
  netlist, with chain lengths traced from the netlist,
* ``make four-state`` powers the RTL and the synthesized netlist up from
  unknown values with all resets asserted and requires every control output
  to be known from core cycle 8,
* ``make bist-netlist`` runs BIST from the register port on the synthesized
  and routed netlists and requires all 24 SRAMs to pass within 50,000 cycles;
  an injected stuck bit must be reported.

``make equiv`` proves the final netlist equal to the RTL, with scan held off
and the SRAMs compared at their pins (see ``tools/README.rst``).

Release 1.1
-----------

Release 1.1 adds COUNT_WRAP to STATUS as an ECO. Its RTL and bench changes
are patches (``eco/count_wrap``) that ``make eco-source`` applies to a copy in
``build/eco/src``, so release 1.0's files stay as they were.

The run ``count_wrap`` checks the flag from the register port. Reaching a
wrap takes 65,536 sweeps, so the run loads SWEEP_COUNT near 0xFFFF by forcing
the count register for one register edge (the RTL register, or the D pins of
the flops ``u_reg_file.sweep_count[i]`` in a netlist, selected by
``NETLIST``) and lets real sweeps carry it over the wrap. It checks that the
flag rises in the register cycle of the wrap and not before, holds through
later sweeps, ignores a write of 0 to bit 9 and clears on a write of 1,
stays set when a clearing write meets the wrap in the same register cycle
(the run checks that the two met, from the write's response and the count's
change), clears at RUN's rise together with SWEEP_COUNT and at a register
reset, survives a core reset in mid-traffic, and that an access in the first
cycle after each reset is answered. STRIP_ERROR and COUNT_WRAP must clear
independently. The run fails on release 1.0's RTL and on its synthesized and
routed netlists.

The sign-off command's bench may not reach inside the design, so
``count_wrap`` is not one of its runs. It compiles only with
``SWEEP_COUNT_PRELOAD`` or ``NETLIST`` defined, and runs as own checks:

* ``make eco-bench`` runs all twelve runs of the patched bench on the patched
  RTL in both simulators,
* ``make eco-bench-routed`` runs ``count_wrap`` on the ECO's routed netlist,
* ``make eco-flag-mutants`` plants twelve mutants of the flag's logic and
  read-out in copies of the patched RTL (``eco/count_wrap/flag_mutants.txt``),
  and requires ``count_wrap`` to pass unmutated and fail on every one.

The release 1.1 configuration draws its mutants in the patched register file
and the top, and holds the other modules as release 1.0 left them. The
runs ``late_line``, ``mesh_write`` and ``bist`` gained checks for that draw:
a write with data bit 0 set to registers other than CTRL and a second RUN
rise against SWEEP_COUNT, every register and unused addresses read with full
masks, register writes that arrive while a mesh read is in flight, BIST_GO
during a sweep, and a BIST run cut short by a core reset. The draw's result
and its survivors are listed in ``signoff/pending`` and in the run record of
run r08.

The ECO's routed netlist is proved equal to the patched RTL by ``make
eco-equiv`` and by sign-off's equiv and rtl checks, and ``make
eco-scan-shift`` flushes every chain, chain 1 with the new flag behind its
multiplexer.

Release 2.0, the 150 MHz grade
------------------------------

The grade's function is release 1.1's, and it must pass release 1.1's bench
unchanged. ``make g150-source`` copies release 1.1's patched RTL, bench and
model to ``build/g150/src``, applies the grade's RTL patches
(``grade150/rtl``) and writes the grade's design file, whose core clock runs
at 6.666 ns, so that the bench, the workload's activity and power all run at
150 MHz.

* Sign-off's bench runs the eleven runs of the design file at 6.666 ns.
  ``make g150-bench`` runs the twelve runs of release 1.1's bench, count_wrap
  included, on the grade's RTL in both simulators at the same period.
* ``make g150-workload-period`` divides the workload window's length by its
  core cycles, from the bench figures of the grade's sign-off run, and
  requires 6.666 ns within 1%. It fails on release 1.1's bench figures, made
  with the 130 MHz design file (7.690 ns a cycle).
* The grade's mutants are drawn over all modules of its RTL, with the bars of
  the 130 MHz grade.
* ``bist-netlist`` runs the March test on the grade's synthesized and routed
  netlists with every one of the 24 injected faults found by its own SRAM,
  and the two-cycle compare keeps a run at 15,422 core cycles. The compare
  reduces each read word to all-ones and all-zeros bits, which is exact only
  because March C- writes all-0 and all-1 words.
* ``scan-shift``, ``four-state`` and ``equiv`` run on the grade's netlists as
  on release 1.0's.

The core reset's release is the same logic as in release 1.1; the grade
builds it in layout as a placed tree. Sign-off's slack check times its
recovery and removal in every mode and corner, and the bench runs
``reset_core`` and ``reset_core_quiet`` (a core reset alone in mid-traffic,
and an access in the first cycle after it) pass at 6.666 ns.

Release 3.0, the four-beam derivative
-------------------------------------

The derivative's bench, model and case generator are the locked ones with a
patch set (``b4/bench``), which ``make b4-source`` applies to a copy in
``build/b4/src`` beside the derivative's patched RTL. The patches make the
beam count a define of the bench (``BENCH_BEAMS``, default 8, which also
picks the module and port widths) and an argument of the model and the
generator (``--beams``, default 8). The model and the bench take the line
rule L = LINE_START + BEAMS n + b. The derivative's cases are generated into
the copy with ``--beams 4``; they are not committed.

* ``make b4-cases8``: the patched generator at eight beams writes the locked
  cases byte for byte. The comparison was seen to fail on a copy with one
  expected pixel changed.
* ``make b4-bench8``: the patched bench at eight beams runs release 1.1's
  twelve runs on release 2.0's RTL in both simulators, so the patches change
  nothing for eight beams. It is a step of CI.
* ``make b4-bench``: the derivative's thirteen runs in both simulators: the
  design file's twelve and count_wrap. Sign-off's bench runs the twelve of
  the design file: workload (three sweeps of the peak case), the resets of
  each domain in mid-traffic, BIST over 16 SRAMs with BEAM_COUNT, mesh
  write, strip errors, late line, idle, registers with BEAM_COUNT, and
  ``lines``.
* ``lines`` (review D2) prints 20 sweeps from LINE_START 0, whose second
  sweep holds lines 4 to 7, then raises RUN again and prints three sweeps
  from LINE_START 250, across a mesh row. The first three sweeps of each part
  are checked pixel for pixel against the model, so beam 0's line above comes
  from the residue store. SWEEP_COUNT is read early in every sweep, so the
  count is read back from 1 to 20, with bit 4 set from 16 on. Without the
  line-step patch the run fails at lane 0, sweep 1.
* ``make b4-bist-faults`` runs BIST on the synthesized netlist with one read
  data bit of each of the 16 SRAMs stuck in turn, and requires each run to
  fail with that SRAM's BIST_FAIL bit alone. It was seen to fail when asked
  for SRAM 8, which the derivative does not have.
* ``make b4-bands`` (review D1) reports each band's placed density and the
  strip read and residue link slack at the placement stage; it fails at a
  10% density limit, as it must.
* ``b4-scan-shift``, ``b4-four-state``, ``b4-bist-netlist``, ``b4-equiv``
  and ``b4-check-idle-power`` run as on the released parts, with the
  derivative's patched netlist benches (``CHECK_TB_DIR``, ``CHECK_DEFINES``).

The derivative's mutants are drawn over all modules of its RTL, with the
bars of the released parts. The check passes with 86.7% of the general draw
(26 of 30) and 90% of the control draw (18 of 20) caught. The long count of
``lines`` catches mutant 22, an address bit stuck in the SWEEP_COUNT decode,
under which the count reads back without bit 4 from 16 on. Four mutants of
the general draw survive. Each was run in the sign-off command's mutated
model, and digests of every port in every cycle of the twelve runs, from two
random starts, were compared with the unmutated model's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - 16, mesh SRAM 2 capture bit 20 stuck at 0 on its hold path
     - as in release 1.0, every reader samples the capture register on the
       edge after it loads, so the held value is never read. All ports are
       unchanged.
   * - 21, beam 3's residue link register loading 0x0100 instead of 0 while
       beam 2's residues are not valid
     - beam 3's precompute loads only in cycles in which its input register
       holds one of beam 2's valid residues, because the beams start exactly
       4 cycles apart. All ports are unchanged.
   * - 26, ``strip_ready`` ignoring ``stopped``
     - as in release 1.0, ``strip_ready`` rises one strip cycle earlier after
       a resynchronisation, with the same beats taken. The runs with a
       resynchronisation shift by that cycle, and the specification sets no
       latency from resume to ready.
   * - 30, beam 3's ``column_new`` without reset
     - every line loads column 0 into it in the cycle before its first use,
       so its reset value is never read. All ports are unchanged.

Release 2.1, the 150 MHz grade with clock gates
-----------------------------------------------

Release 2.1 has release 2.0's RTL, bench, model and cases unchanged, so
sign-off's bench, coverage and mutants judge the same text; the draw caught
28 of 30 and 19 of 20 in run r14, as on release 2.0. What changes is the
netlist: synthesis turns 78 register enables into clock gates
(``sg13g2_slgcp_1``) behind the RTL's twelve, and the checks below judge
that netlist.

* ``make g150lp-gate-test-enable`` reads the final netlist and requires the
  test enable of each of the 90 gates to come from test_mode through buffers
  and pairs of inverters only, so that scan shift and capture clock every
  flop. It fails on the synthesized netlist, whose inserted gates have the
  test enable tied low, as it must.
* ``g150lp-scan-shift`` shifts all 16 chains (longest 482) on the final
  netlist, every gated flop among them.
* ``make g150lp-bist-faults`` (review P2) runs BIST on the gated synthesized
  netlist with one read data bit of each of the 24 SRAMs stuck in turn, and
  requires each run to fail with that SRAM's BIST_FAIL bit alone. It was seen
  to fail when asked for SRAM 24, which the block does not have.
  ``g150lp-bist-netlist`` runs BIST without a fault on the synthesized and the
  final netlists (15,422 cycles), and sign-off's bench and gate-level runs
  include ``bist``.
* ``g150lp-equiv`` proves the final netlist equal to the RTL with scan_en and
  test_mode held at 0, on the hints that synthesis writes for its gates.
  Sign-off's equiv and rtl checks prove the gates unaided.
* ``scripts/power_table.py`` (``make g150lp-power-table``, review P3) divides
  sign-off's power of each instance by class and register group and gives
  each group's enable duty from the workload's activity: the probability
  that a flop loads, from the GATE pin of its gate, or from the select that
  its hold path needs, found by evaluating the cells in front of its D pin.
  On release 2.0 it finds that path for all but 24 of 7,457 flops. It fails on
  a row with text for power, a dropped column, a wrong header, an activity
  line it cannot read and a missing netlist (``g150lp-power-table-bad``).
* ``make g150lp-wire-agreement WIRE_RUN=RUN`` compares the flow's extraction
  with sign-off's on the final database (run r14) and fails on a flow report
  cut short.
* ``make less-steep-2.0 less-steep-2.1`` (review C2) run sign-off's power
  and drop on a copy of the cases whose peak mesh changes sign between rows.

The 768 SRAM read registers have no enable and stay ungated (review P1);
their power is 3.94 mW in both releases. Release 2.0's SRAM enables were
read from the RTL, from sign-off's activity of the peak window and from one
workload run of the RTL with a monitor on the macros' pins, which is not
part of the project. No SRAM is enabled at the peak workload in a cycle
whose data goes unused: every enable of the 24 macros is
a pulse of one cycle for each access, every strip and residue read is
captured and used, and BIST reads through the BIST ports alone. Outside the
peak window three small cases leave enabled data unused (strip word 0 is
written for every line and never read, the even half of a line's first read
is dropped, and mesh line 0's second-row reads are multiplied by a zero
fraction); together they are under 1% of strip accesses and under 0.04 mW.

Release 2.2, the beam trim
--------------------------

Release 2.2 is release 2.1 with BEAM_TRIM and the per-beam trim
(Specification, Beam trim), made as a functional ECO on release 2.1's routed
database. Its RTL, bench, model and case generator are release 2.1's with the
patches of ``eco/beam_trim`` (``make trim-source``). The model gains the
trim, the register and the copies, and the generator writes the trim's
cases; release 2.1's peak and mixed cases stay byte for byte (``make
trim-cases``).

The bench patch adds six runs and a seventh that holds them all, because
sign-off runs at most twelve: ``workload_trim`` runs the peak workload with
the trims at a mix of values (the power run, including -8 and 7 on the
steepest mesh), then ``trim_registers`` (reset value, every bit, each byte
strobe alone, address aliases), ``trim_lines`` (every beam at -8, -1, 1 and
7, positions moved past both line ends, a residue chain across beams with
different trims), ``trim_bound`` (a write of each byte alone next to a
beam's start, from 3 cycles before to 3 after, against the bound),
``trim_reset_reg`` and ``trim_reset_core`` (each reset alone in mid-traffic,
with an access in the first cycle after it) and ``trim_zero`` (all trims 0
against release 2.1's own expected output). ``make trim-bench`` runs the
twelve runs of release 2.1, release 1.1's ``count_wrap`` and the seven trim
runs in both simulators; ``make trim-bench-2.1`` runs the trim runs on
release 2.1's RTL and requires every part to fail there with a read of 0x038
as 0, so that no trim check passes on a design without the trim.

The trim's paths from each beam's copy through the two adders are two-cycle
paths in the constraints (``eco/beam_trim/constraints/trim.sdc``). The
assertion ``trim_settled`` in ``mesh_interp`` holds in every run of both
simulators: the copy never loads in the cycle before prime or the
accumulator's load.

The netlist checks of release 2.2 run on the ECO's final netlist:

* sign-off's equiv and rtl checks prove the final netlist equal to the
  patched synthesis and the patched RTL, and ``make trim-equiv`` proves it
  with the equivalence checker (scan_en and test_mode held at 0);
* ``trim-scan-shift`` shifts every chain, the new flops among them, and
  ``trim-chains`` holds each chain within 850 flops;
* ``trim-bist-netlist`` and ``trim-bist-faults`` run BIST on the ECO's
  netlist, the second with one read data bit of each of the 24 SRAMs stuck
  in turn;
* ``trim-gate-test-enable`` requires the test enable of every clock gate,
  the four new byte gates among them, to come from test_mode;
* ``trim-mutants`` draws mutants of the trim's own logic and requires the
  bench's trim runs to catch each one. The locked ``trim_bound`` now plans
  its sweeps for the 2,048-cycle period and fails on release 2.2's RTL,
  whose sweeps start 2,126 cycles apart, with no mutant on ("no checked
  lane started 1 core cycles after the BVALID of a write that changed its
  trim"), so the check leaves it out; the other trim runs catch all 21
  mutants (run r23).

Release 2.3, the trimmed grade built from RTL
---------------------------------------------

Release 2.3 has release 2.2's function and bench. Its RTL is release 2.2's
with the power patch (Releases, Release 2.3); the locked bench and model
patches are applied unchanged, and the checks that release 2.3 adds go
into a bench patch of their own, ``grade150t/bench/active.patch``, applied
after them. ``make g150t-bench`` runs release 2.2's runs and
``workload_active`` in both simulators on the new RTL; every run passes and
every assertion holds, the power patch's among them.

The active workload is the peak run on the ``active`` case: random bitmaps,
a mesh whose steps stay 0.35 to 1.55 pixels a pixel so the fractions keep
moving, trims at a mix that changes in sweep 1, all eight lanes full and
the strip fill running. About 80 of the pixel bus's 160 bits change a
cycle in the model's expected output and in the window of both simulators,
against 2.7 on peak_trim. The generator stops if a step comes near 0, 1 or
2 pixels a pixel, if a line leaves its pixels or if a lane moves fewer than
8 bits a cycle. Sign-off takes twelve runs at most, so the active workload's
power run uses a design file of its own with ``workload_active`` in place of
``registers`` (``grade150t/measure.mk``); it is not among release 2.3's
judged runs.

Holds that the power patch adds change no port when forced open, so each
carries an assertion of the cycles in which its group must not load:

.. list-table::
   :header-rows: 1

   * - assertion
     - place
     - states
   * - ``strip_capture_held``
     - ``spot_engine``, each beam
     - a strip read capture loads only at the edge after a read or in BIST
   * - ``capture_gated``
     - ``sram_1p_512x32``
     - the mesh capture's gate opens only with the capture

``make g150t-power-mutants`` applies the 14 mutants of
``grade150t/power_mutants.txt`` one at a time (each hold forced open,
closed or without BIST, each strip half's hold parameter off, the mesh
gate forced open, the residue's bit 0 and the codes' clamps, the half-word
decode) and runs ``workload``, ``workload_trim``, ``bist`` and
``reset_core`` in the simulator. All 14 are caught, the forced-open holds
by their assertions. A first draw held a mutant of the low code that takes
its clamp from the next high term; the two differ only at a high term of
15, where both give 15, so it could change nothing and was replaced by the
unclamped low code.

Review L1 is covered by ``g150t-path-classes``: the slack of the new
gates' enables and of the changed groups at placement, with ideal clocks,
and on the final layout's wires. L2 is covered by
``g150t-power-recovery``, which runs sign-off's power on ``workload``,
``workload_trim``, the less steep mesh and the active workload for both
releases and requires every changed group to draw less per beam on
``workload_trim`` and the active workload, and release 2.3 to draw no more
than release 2.2 on the less steep mesh and the active workload.

Rule tests and the RTL repair
-----------------------------

Releases 1.2, 2.4 and 3.1 carry one RTL repair (Releases, Release 1.2). Its
tests lie in a bench of their own, ``tb/rules_tb.sv`` (top ``rules_tb``),
beside the locked bench, whose driver, monitor and AXI master it reuses
from the part's source. ``make rules-tests RULES_PART=1.2`` (``2.4``,
``3.1``) runs them in both simulators on the part's RTL at its period, and
each run ends with BENCH PASS or BENCH FAIL. The mesh rows that the bench
writes move pixels by whole pixels, so every code is 0 and the bench
derives the expected bits from the bitmap itself.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - ``sweep_period``
     - full-rate streams with each sweep's lines round robin and sent whole
       start sweeps exactly 2,048 core cycles apart; a stream with beam 0 a
       line ahead starts every sweep; the printed data
   * - ``strip_reset``
     - after a strip reset alone in a whole-line stream, no sweep starts
       before every beam's line for it is sent again; the printed data
   * - ``strip_reset_edge``
     - a strip reset 0.3 ns before a strip edge, while a beam writes half 1,
       changes no port A input of a strip SRAM within 1.0 ns before an edge
       that reaches the macro
   * - ``reg_reset_edge``
     - a register reset 0.3 ns before the core edge that issues a waiting
       mesh write changes no mesh request, write, row, column or data within
       1.0 ns before a mesh clock edge, and ``run`` none before a core edge
   * - ``reg_reset_response``
     - ``rst_reg_n`` falling 0 to 8 core cycles after a write or read is
       accepted, with its response pending or completing in the next two
       register cycles, and held low for 4 to 20 register cycles: BVALID and
       RVALID are 0 at every core edge while the pin is low
   * - ``strip_reset_beat``
     - a one-beat line left on the pins for one to three strip edges after
       ``rst_strip_n`` falls just after ``strip_ready`` rose, the pin low for
       6 to 20 core cycles: STATUS 400 core cycles later shows no STRIP_ERROR
   * - ``strip_error_clear``
     - two one-beat lines on two beams, 4 to 7 strip cycles apart, with a
       write of 0x100 to STATUS moved across them in steps of one core
       cycle at eight strip phases: STATUS 120 core cycles later shows
       STRIP_ERROR whenever the second line was taken after the write's
       BVALID; every gap must have cases with BVALID between the lines,
       and a clear ahead of both lines or after both must read 1 or 0
   * - ``line_start``
     - sweeps print lines LINE_START + B n + b with LINE_START as it was at
       the rise of RUN and at the release of the core reset, whatever is
       written after
   * - ``bist_status``
     - STATUS read in every register cycle after BIST_GO never shows
       BIST_BUSY and BIST_DONE both 0
   * - ``core_entry``
     - rst_core_n alone enters the core reset within 64 core cycles, over
       MESH_DATA writes, reads and both, taken from 10 cycles before to 50
       after a sweep start, the pin falling 6 before to 32 after the
       acceptance, the stream idle or running, and the strip edges in eight
       phases of the core cycle; prints ``FIGURE core_entry_cycles``

Run r20 ran every test on the parts before the repair (releases 1.1, 2.3 and
3.0) and after it. Before, each of the six fault tests failed on every part
in both simulators (36 runs), for example ``sweep 1 starts 2125 core cycles
after sweep 0`` on release 2.3 and ``STATUS reads 0x00000000 7710 register
cycles after BIST_GO``. After, all 42 runs passed on releases 1.2, 2.4 and
3.1, with the two reset port tests all 54 passed in run r23, and with
``strip_error_clear`` all 60 pass in run r24.
``make rules-tests-unrepaired`` keeps that failure as a step of CI: it runs
the seven fault tests (the six and ``strip_error_clear``) on release 1.1's
RTL and passes only if every one fails.
The two reset port tests came later (run r23). On the repaired RTL before
its port gates were mended they failed on every current part in both simulators (12
runs), with ``BVALID 1 2.25 core cycles after rst_reg_n fell, with
rst_reg_n low`` and ``STATUS reads 0x00000102 with STRIP_ERROR set, for a
beat that was never taken``, and they pass after it. Releases 1.1, 2.3 and
3.0 pass them, since their register and strip domains reset at the pin.

``strip_error_clear`` came with the mend of the stream error crossing
(run r24). On the repaired RTL before that mend it failed on every current
part in both simulators, with 139 (1.2), 171 (2.4) and 141 (3.1) cases
reading STRIP_ERROR 0, for example ``beam 0 taken at core edge 112470,
BVALID at core edge 112474, beam 1 taken at core edge 112478 (5 strip
cycles after the first) ... STATUS 0x00000002`` on release 2.4, and at
every gap from 4 to 7 strip cycles once BVALID came four or more core
edges after the first line. After the mend it passes on all three, with
1,571, 1,613 and 1,578 swept cases, 232, 265 and 234 of them with BVALID
between the lines, and no case reading 0. It fails on release 1.1's RTL
too, which has the same crossing, and is one of the fault tests of
``make rules-tests-unrepaired``.

``make rules-mutants RULES_PART=1.2`` (``2.4``, ``3.1``; each part's
``rules-tests`` own check runs it) applies the six mutants of
``tb/rules_mutants.txt`` one at a time, each a port gate removed or its
test-mode term inverted, and runs the two reset port tests in the
simulator. All six are caught on every part. The first of them, the strip
gate's test-mode term inverted, survived sign-off's mutant draw of release
1.2, whose bench never resets the strip domain with a beat on the pins.
``core_entry`` measured 55 core cycles on releases 1.2 and 2.4 and 37 on
release 3.1, the longest with a write and a read taken together at beam 0's
start and the pin falling 4 cycles before they were taken; with the bound
set to 54 (``+entry_bound=54``) it fails on release 2.3's RTL, as it must.

Weaknesses of these tests, found by reasoning:

* A mutant that takes BREADY while ``rst_reg_n`` is low survives the reset
  port tests: the response it clears would be cleared by the domain's own
  reset four core edges later, and no port shows the difference. RREADY's
  term is alike.
* The zero-delay simulation shows the register file's outputs one register
  cycle early against timed silicon; a copy of the divider whose edge comes
  with core_clk gave 58 cycles for ``core_entry``, still under 64.
* ``strip_reset`` cannot show the full toggles' and ``link_held``'s
  synchronisers resolving at different edges. The argument is in the
  specification (Buffer link); a development bench that forced a one-edge
  skew on the toggles started no sweep after the repair.
* ``strip_reset_edge`` and ``reg_reset_edge`` name internal nets, so a
  renamed net makes them fail to compile rather than pass. They watch the
  signals named, not LINE_START, BIST start or BEAM_TRIM. The 1.0 ns window
  is the bench's choice.

The locked bench on the repaired parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run of the locked bench passes on the repaired RTL of releases 1.2,
2.4 and 3.1 in both simulators, with ``FIGURE sweep_cycles 2048``. Two of
its runs were written for the slower sweeps of the earlier parts and were
recast in the locked bench for the 2,048-cycle period:

* ``trim_bound`` (in ``workload_trim``) gives sweep B's lines, and those of
  the next A, to the stream 2,100 to 2,102 core cycles after A's start and
  predicts B's start from that edge, so B starts once the stream has filled
  its halves and every distance from -1 to 2 between BVALID and B's start
  is reached.
* ``count_wrap`` gives an increment of the sweep count that comes within
  2,047 core cycles of the latest sweep start to the sweep before it,
  waits until that sweep has been counted, and aims at the sweep in
  flight.

The four-beam bench's ``reset_strip`` resets at group 400 of sweep 1
(``b4/bench/40_reset_strip.patch``), where sweep 2's stream is still
pending. The eight-beam bench resets at group 800, but four beams' 512
beats arrive at full rate and end before that group.
