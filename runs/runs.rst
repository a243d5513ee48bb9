Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner in the functional mode unless stated,
hold is the worst over the corners timed, overflow is global routing's and
DRC the router's violations. Global routing runs without
``-allow_congestion``, which accepts no route that ends with overflow, so a
run that reached detailed routing had none; that is the 0 in the overflow
column from run r02 on. Utilization is the specification's (cells and
macros over the core, without fill and decap). The records beside this table
give cause, fix and figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - placement, first outline
     - -2.08
     - -6.32
     - -0.56
     - 44 gcells (estimate)
     - 
     - 0.660 mm2 cells, 47.1%
     - r01_trial_placement.rst
   * - r02
     - GDS, frozen outline
     - -1.02
     - -3.07
     - -1.06
     - 0
     - 0
     - 61.7% at freeze
     - r02_first_route.rst
   * - r03
     - whole sign-off
     - 0.940 (sign-off)
     - 0
     - -0.021 (shift, fast)
     - 0
     - 0
     - 61.7% at freeze
     - r03_first_signoff.rst
   * - r04
     - sign-off ir, slack, electrical
     - 0.537 (sign-off)
     - 0
     - 0.030 (shift, fast)
     - 0
     - 0
     - 61.7% at freeze
     - r04_grid_and_hold.rst
   * - r05
     - whole sign-off, RTL freeze
     - 0.449 (sign-off)
     - 0
     - 0.015 (shift, fast)
     - 0
     - 0
     - 62.43% at freeze, 65.84% routed
     - r05_signoff.rst
   * - r06
     - release 1.0: whole sign-off and ``--release``
     - 0.449 (sign-off)
     - 0
     - 0.098 (every mode, fast)
     - 0
     - 0
     - 62.43% at freeze
     - r06_release.rst
   * - r07
     - release rebuilt from main with sign-off 1.6d: whole sign-off and ``--release``
     - 0.449 (sign-off)
     - 0
     - 0.098 (every mode, fast)
     - 0
     - 0
     - 62.43% at freeze
     - r07_repeat.rst
   * - r08
     - release 1.1: the count-wrap ECO on release 1.0's database, whole sign-off of the ECO configuration and ``--release``
     - 0.449 (sign-off)
     - 0
     - 0.098 (every mode, fast)
     - 0 (ECO route)
     - 0
     - 62.43% at freeze, no cell added
     - r08_release_1_1.rst
   * - r09
     - releases 1.0 and 1.1 rebuilt with the stage hooks; BIST read launch, mutants with a longer proof time, the 6 ps hold trace
     - 0.449 (sign-off)
     - 0
     - 0.098 (every mode, fast)
     - 
     - 
     - unchanged
     - r09_release_review.rst
   * - r10
     - 150 MHz grade: trial on release 1.1's RTL, then closure by path class, sign-off slack and electrical at each step
     - 0.007 (trial) to 0.483 (sign-off)
     - 0
     - 0.098 to 0.119
     - 0
     - 0
     - 62.2% at freeze (reported)
     - r10_grade_150_closure.rst
   * - r11
     - release 2.0, the 150 MHz grade: ``make signoff`` from a fresh clone and ``--release``
     - 0.483 (sign-off)
     - 0
     - 0.119 (every mode, fast)
     - 0
     - 0
     - 62.2% at freeze (reported), 66.42% placed
     - r11_release_2_0.rst
   * - r12
     - four-beam derivative: first synthesis, trial placement, closure cause by cause, sign-off's layout and timing checks at each step, first whole sign-off
     - -7.702 (first route) to 0.731 (sign-off)
     - 0
     - 0.107 to 0.124
     - 0
     - 0
     - 61.7% at freeze, 64.9% placed
     - r12_b4_closure.rst
   * - r13
     - release 3.0, the four-beam derivative: ``make signoff`` from a fresh clone (releases 1.1, 2.0 and 3.0 judged side by side) and ``--release``
     - 0.731 (sign-off)
     - 0
     - 0.124 (shift, fast)
     - 0
     - 0
     - 61.7% at freeze, 64.9% placed
     - r13_release_3_0.rst
   * - r14
     - release 2.1: clock gates by synthesis, trials judged by sign-off's power and slack, flow and sign-off extraction compared, first whole sign-off
     - 0.117 (trial) to 0.344 (sign-off)
     - 0
     - 0.100 to 0.108
     - 0
     - 0
     - 62.1% at freeze (reported), 65.84% placed
     - r14_150lp_closure.rst
   * - r15
     - release 2.1: ``make signoff`` from a fresh clone (releases 1.1, 2.1 and 3.0 judged side by side) and ``--release``
     - 0.344 (sign-off)
     - 0
     - 0.101 (every mode, fast)
     - 0
     - 0
     - 62.1% at freeze (reported), 65.84% placed
     - r15_release_2_1.rst
   * - r16
     - release 2.2: the beam trim as a functional ECO on release 2.1's routed database, its trials, ``make signoff`` from a fresh clone (releases 1.1, 2.2 and 3.0 one after another) and ``--release``
     - 0.293 (sign-off)
     - 0
     - 0.100 (every mode, fast)
     - 0
     - 0
     - 66.15% placed, 1,063 cells added
     - r16_release_2_2.rst
   * - r17
     - release 2.3: release 2.2's power measured by register group on four workloads, release 2.2's function built from RTL with a power patch in five trials, whole run of the last (main build) and CI; no fresh-clone ``make signoff``
     - 0.319 (sign-off)
     - 0
     - 0.094 (shift, fast)
     - 0
     - 0
     - 61.1% at freeze (reported)
     - r17_release_2_3.rst
   * - r18
     - release 2.3 from a fresh clone of a412065: ``make signoff`` to its end (188 minutes, exit 2 on the listed fill-timing check) and ``--release`` alone; release 2.3's fill ECO on a copy of its final database (+0.2475 ns with the fill, not released)
     - 0.319 (sign-off)
     - 0
     - 0.094 (shift, fast)
     - 0
     - 0
     - 61.1% at freeze (reported); the ECO 18 cells upsized
     - r18_release_2_3.rst
   * - r19
     - the workload run with the bench's new sweep-period figure on every release's RTL (no layout)
     - 
     - 
     - 
     - 
     - 
     - 
     - r19_sweep_period.rst
   * - r20
     - the RTL repair of the current parts, laid out once: releases 1.2, 2.4 and 3.1, whole runs on the main build
     - 0.254 (sign-off, release 2.4)
     - 0
     - 0.123 (shift, fast)
     - 0
     - 0
     - 68.5% placed (release 2.4)
     - r20_rtl_repair.rst
   * - r21
     - release 1.2's whole run on its final layout; release 3.1's slew ECO on the routed layout and its whole run; CI on a clean clone of 6157a9a
     - 0.379 (sign-off, release 1.2)
     - 0
     - 0.099 (fast, release 1.2)
     - 0
     - 0
     - 68.8% placed (release 1.2)
     - r21_signoff_1_2_and_3_1.rst
   * - r22
     - ``make signoff`` from a fresh clone of 6157a9a: every release rebuilt, the three current parts judged one after another, own checks and manifests
     - 0.254 (sign-off, release 2.4)
     - 0
     - 0.099 (fast, release 1.2)
     - 0
     - 0
     - 68.5% placed (release 2.4)
     - r22_fresh_clone.rst
   * - r23
     - ports closed at the reset pins; the three current parts laid out again (release 2.4's residue channel held to 40%, its trim hold multicycle in capture cycles); ``make signoff`` from a fresh clone of 1e6fe01
     - 0.406 (sign-off, release 2.4)
     - 0
     - 0.105 (fast, release 2.4)
     - 0
     - 0
     - 68.7% placed (releases 1.2 and 2.4)
     - r23_port_mend.rst
   * - r24
     - stream errors kept across a clear; the three current parts laid out again (release 2.4's dead scan-output buffers removed, release 3.1's residue channel held to 40%, its slew ECO back and its macro clocks kept from repairs); ``make signoff`` from fresh clones of cadbbfa and 8e26e8a
     - 0.368 (sign-off, release 2.4)
     - 0
     - 0.111 (fast, release 1.2)
     - 0
     - 0
     - 68.7% placed (release 1.2)
     - r24_error_crossing.rst
