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
       checked. Prints ``FIGURE sweep_cycles``.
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
