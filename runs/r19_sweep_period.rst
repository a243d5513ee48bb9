Run r19: the sweep period
=========================

The locked bench's pixel monitor records every ``pix_sweep_start``, and its
workload run (and release 2.2's peak trim run) print ``FIGURE sweep_cycles``
as the longest time between two sweep starts in core cycles. The figure used
to be the span of one lane, which the monitor's lane checks fix at 2,048
whenever the bench passes, so it could not show a slow sweep rate. Run r19
ran the workload run with the new bench in Verilator on each release's RTL
at its period, on commit 04b07e8 with the bench copied in again. Every run
ended BENCH PASS.

.. list-table::
   :header-rows: 1

   * - release
     - RTL
     - period
     - ``FIGURE sweep_cycles``
   * - 1.1
     - ``build/eco/src``
     - 7.692 ns
     - 2,123 (16.33 us)
   * - 2.0 (and 2.1)
     - ``build/g150/src``
     - 6.666 ns
     - 2,126 (14.17 us)
   * - 2.2
     - ``build/trim/src``
     - 6.666 ns
     - 2,126
   * - 2.3
     - ``build/g150t/src``
     - 6.666 ns
     - 2,126 (workload and workload_trim)
   * - 3.0
     - ``build/b4/src``, four beams
     - 7.692 ns
     - 2,096 (16.12 us)

The goal is at most 2,048, so ``bench_sweep_cycles`` is open on releases
1.1, 2.3 and 3.0 (``signoff/pending``). Two causes lie in the RTL. The strip
side raises ``strip_ready`` only when every beam has a half that is not full,
so one beam with both halves full holds back the beats of every other beam
until the running sweep ends. The sweep sequencer launches a sweep only once
beam 0 is idle, and a beam is busy for PIX_LAT + GROUPS = 2,066 cycles, to
which the stagger adds its own.

Not run: the whole sign-off runs with the new bench. Their bench check reads
the same figure, and their goals check fails on it.
