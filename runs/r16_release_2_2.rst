Run r16: release 2.2, the beam trim
===================================

Release 2.2 was built as a functional ECO on release 2.1's routed database
through a series of trials on this machine (15 cores, 47 GB, THREADS=8), each
judged by sign-off's layout checks or a whole run, and then judged as a new
user would: a fresh clone with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` and release 2.2's release run, with the sign-off
command's version 1.6d.

Trials
------

Each trial rebuilt the ECO's stages from the patch (``make trim-final``, about
five minutes) and was read in sign-off's reports.

.. list-table::
   :header-rows: 1

   * - trial
     - what was seen
     - cause and fix
   * - 1
     - setup -1.10 ns at ``column_new[14:16]`` of beams 0, 6 and 7
     - the trim's adder sat on the column value, behind the 17 x 9
       multiplier. The trim moves every column by the same amount, so the
       slopes keep their values: the adders moved to the first window word
       and the accumulator's start, behind the column registers
   * - 2
     - setup -6.36 ns through ``u_trim_load``, combinational loops reported
     - the load split moved the adders' own inputs onto their outputs; the
       patch's cells are now left out of the split
   * - 3
     - setup -0.22 ns, copy -> first word -> bit window's clock gates
     - the copy loads only at a beam's start, and is read at prime and at
       the accumulator's load, each at least two cycles later: two-cycle
       paths from the copy through the adders, with the assertion
       ``trim_settled``
   * - 4
     - clock slew 0.82 ns and 0.52 ns (typical, limit 0.15) at BEAM_TRIM's
       registers; reset fanout 12 (limit 8); 16 inputs without a buffer;
       one cell moved
     - each byte gate drives its registers through a leaf buffer, with the
       registers kept at the register file; resets go to neighbours' reset
       nets with room or a new reset buffer; input buffers for the inputs
       that release 2.1 left unread; cell and net names kept apart in the
       repair stage, where ``_31812_`` named both
   * - 5
     - own checks: decap gone, scan chains broken, test enables of the byte
       gates on a spare's tie, copies anchored at the register file, 38
       decap cells moved
     - only fill cells are removed; scan inputs are never split; the test
       enable comes from a functional gate; the copies sit with their
       adders; every old cell is locked before the repairs, since the
       timer does not see decap
   * - 6
     - a chain forked behind a hold buffer; register clock skew 0.63 ns
     - new flops go in just before the next scan input; the byte gates
       hang one level above the register clock's leaves (skew 0.526 ns)
   * - 7
     - whole run: power 65.52 mW on ``workload_trim`` against 53.58 mW on
       release 2.1's workload; nets routed again 1,718 against 1,717
     - the power goal is listed as open (``signoff/pending``); the goal on
       nets routed again is sign-off's count

The bench's bound mapping was one cycle off in its first form (the pixel
bus has ``out_format``'s register behind PIX_LAT), and its bound plan aimed
a write before beam 1's start too soon after RUN; both were corrected
before the trials' whole run. The trim's own mutants were caught 19 of 21
on the judged commit; two bench runs added after it catch 21 of 21.
