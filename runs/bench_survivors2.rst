Bench: mutant survivors of the RTL repairs
==========================================

The sign-off 1.6d mutants draw on the RTL of commit 44b6e2b passed both bars and left five
survivors::

   PASS  mutants      2 of 2 items passed, 418 s
   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Survivors 0 (``ring_wr``, ``stale[c]``) and 17 (``est_fft``, ``result_count == 2'd2``) are the
ones of bench_survivors and were left as they are. This record covers the other three.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Survivor
     - Mutant
     - State
   * - 104
     - ``u_ring7.u_reader_a``, ``left[6]`` stuck at 0 in ``left - 7'd1``
     - Equivalent at every port, the argument of bench_survivors (survivor 103) extended to
       the changed reader and proved again on it.
   * - 15
     - ``u_ring1.u_reader_a.first`` stuck at 0
     - Caught by ``corners``, with a new segment (verification chapter, Overwritten window
       with a wrapped age).
   * - 90
     - ``u_ring0.u_walker.replaced``, ``complete && marked_valid`` stuck at 0
     - Not caught, and not equivalent under the west rules. No test was built (see below).


Survivor 104, window reader ``left``
------------------------------------

This is survivor 103 of the draw on 81db7d1 and 102 of signoff_2: the same instance, bit and
operand. Commit 5b4e801 changed ``ring_reader``. The live check now runs at the grant of the
first read, as ``grant && left == 7'd64``, and compares the first word's address with the ring's
newest write instead of the replay's read pointer. That adds a second reader of ``left``. The
relation of bench_survivors still holds, since the design and the mutant differ only where the
design holds 63 and the mutant 127, and neither equals 64. Both load 64 on a command, so the
check runs in the same cycle in both, and the compare of the word counts does not involve
``left``. ``want`` is still ``(left != 0) && !check``, and ``ring_mem`` still grants port A to
the reader only as ``free_a && !walk_a && reader_a_want``.

We ran the miter of bench_survivors again in a scratch folder, on ``rtl/ring_reader.v`` as
it stands and a copy with line 57 changed to ``left <= {1'b0, left[5:0]} - 7'd1``. Each copy
had output ports for ``left``, ``check`` and ``first`` added, because Yosys leaves a
hierarchical reference in a property undriven. Besides equal ``want``, ``addr`` and ``stale``,
the miter now asserts the relation itself (``left`` equal, or 63 against 127) and equal
``check`` and ``first`` in every cycle after the reset:

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - result
   * - grant only while the design's ``want`` is high
     - ``abc pdr``
     - PASS, unbounded, 1 s
   * - cover of 64 grants with ``want`` low in both after a command
     - ``smtbmc``
     - reached at step 67, 151 s
   * - without the grant assumption
     - ``abc pdr``
     - FAIL at step 3 (the relation, after a grant at ``left`` 0)

The mutant is equivalent at every port, whatever the inputs, once ``rst_n`` has acted.


Survivor 15, stage 1's live check on ring 1
-------------------------------------------

With ``first`` stuck at 0, ring 1's port A reader never reports a stale first word, so stage 1
never sets a late bit for carrier 1. Two other sources set the same sticky bit. Stage 3's
reader on port B runs the same check later, and the queue's age scan sets it once the marked
sample is older than 3,776 cycles. The overwrite segment of ``corners`` flags its window in
both stages (487 samples written at each read), so the mutant survived.

Under the port rule a first word is overwritten only 3,840 cycles after it arrived, and it
arrived no earlier than the marked sample, so the age scan flags every such burst. The scan
compares ages modulo 65,536, though, and ``ring_walker`` holds a finished time until the
request takes it without any age check. A window that spans about 65,536 cycles therefore
reaches the queue with an age that looks young. If stage 1 counts 480 to 731 samples after
the first word and stage 3 counts 732 or more, which modulo 480 looks live, only stage 1's
check sets the late bit. Such a stream keeps the west rules, so the mutant is not equivalent.

The new segment at the end of ``corners`` builds it on carrier 1. The window's last sample
comes 66,536 cycles after the marked one and starts a run of 478 samples in consecutive
cycles, which holds port A until stage 1 counts 731. One more sample follows 300 cycles later,
before stage 3's read. Every sample from the 480th after the marked one repeats the word that
it overwrites, so the estimates still match the model. A probe copy of the RTL printed::

   PROBE cycle 359546 sukkur_bde_tb.dut.u_ring1.u_reader_a first grant written 251 stale 1
   PROBE cycle 359553 queue carrier 1 slot 1 late: unknown 0 stale1 1 stale3 0 aged 0
   PROBE cycle 360192 sukkur_bde_tb.dut.u_ring1.u_reader_b first grant written 252 stale 0

We built the bench by hand with Verilator, as the sign-off command does, on the RTL and on a
scratch copy outside the repository in which ring 1's port A reader drives ``stale`` with
``first`` taken as 0:

.. list-table::
   :header-rows: 1

   * - build
     - ``corners`` (363,742 cycles, 57 records, 14 late)
   * - RTL of this branch
     - BENCH PASS, 4.8 s
   * - mutant 15 by hand
     - 4 failures, the other runs tried (``workload``, ``enable``, ``irregular``) pass

::

   BENCH FAIL cycle 360790: host read 17 of 038 at vector cycle 360761 gave 0000000d, expected 0000000e under mask 0000ffff
   BENCH FAIL cycle 363771: carrier 1 record 7: lead 1600 late 0, measured lead -63936 is under 64
   BENCH FAIL cycle 363771: carrier 1 record 7: late 0, the model expects 1
   BENCH FAIL cycle 363789: 13 late records, the model expects 14

The first line is the final ``LATE_COUNT`` read, which finds the record not counted.

The same layout shows a weakness of the design. With the extra sample one cycle after the run,
stage 1 counts 732, and the design sends the record with late 0 and lead 1,600 while the
marked sample left east 63,936 cycles earlier. The walker has no age check and the queue's
age wraps at 65,536 cycles, so the late flag is not exact for a window that spans a silence of
that length. The specification's Lag walker section states this as a shortfall. That stream is
not in the bench, and the RTL was left as it is.


Survivor 90, the walker's discard of a finished time
----------------------------------------------------

The walker keeps two finished times. When a third completes with both held and no take, it
moves the spare to its outputs, loads the new time as the spare and sets ``replaced``, so that
a take in the next cycle, which refers to the discarded time, is ignored. With the mutant
``replaced`` stays 0, and that take removes the time that has just moved up as well. The
queue then finds the third time against the entry that wanted the second, discards it, and
that entry waits for ever, as in the hang that the walker repair mended. So the mutant is not
equivalent wherever its state is reached.

Marks come at least 224 samples apart, so a third time completes with both slots held only
when the oldest time's request never reached the queue. A window abandoned by a disable does not
give it, because the ring is cleared before the carrier can mark again. A dropped request
does, and the take that the mutant honours needs one more coincidence. The queue must sample
the dropped request's time, the moment the next request's entry appears, in the very cycle in
which the walker completes the time after that. That is the timing of the take segment of
``corners``, with a drop in front of it.

A drop needs all three of carrier 0's entries held when its fourth request comes, and under
the port rule that request comes at least 3,826 cycles after the first. The specification's
Record deadline section shows such stays only for its open shortfall, several carriers that
send runs in consecutive cycles in turn. A run on the carrier's own ring holds stage 1 for at
most 480 cycles, and a stream that breaks the port rule does not help, because the ring
accepts no more than 480 samples until the replay frees words. A test therefore needs eight
carriers laid out around stage 1's stalls, and two changes to the bench, since the model gives
every request a record and the vector runs check ``QUEUE_DROP`` against 0. We did not build it
in the time given, so 90 stays a survivor.


Sign-off run
------------

``signoff run signoff/sukkur_bde.toml --only design,bench,coverage,mutants -j 3 --out
/var/cache/tb3/so`` on commit 8d9f848 (RTL unchanged from 44b6e2b) gave SIGNOFF PARTIAL with
all four checks passed. Its ``mutated.v`` is the same file as in the draw above, so the
numbers are the same mutants:

.. list-table::
   :header-rows: 1

   * - figure
     - draw on 44b6e2b
     - this branch
   * - design
     - 14 of 14 items
     - 14 of 14 items
   * - bench
     - 16 of 16 items
     - 16 of 16 items, ``corners`` 11.3 s of 24.6 s for the twelve runs
   * - coverage
     - 99.01% lines, 98.01% branches
     - 99.01% lines (2,404 of 2,428), 98.01% branches (1,281 of 1,307)
   * - mutants, all modules
     - 27 of 30 (2 proved equivalent), survivors 0, 15, 17
     - 28 of 30 (2 proved equivalent), survivors 0, 17, 15 caught on ``corners``
   * - mutants, control logic
     - 18 of 20 (1 set aside), survivors 90, 104
     - 18 of 20 (1 set aside), survivors 90, 104
   * - workload figures
     - ``burst_cycles`` 95, ``record_lead_cycles`` 792, ``delay_cycles`` 3,840,
       ``record_latency_cycles`` 2,448
     - the same

The machine was shared, so the check times (bench 169 s, mutants 819 s) are longer than the
418 s of the draw. In the mutants check's own build (``mutants/bench0``, with
``+verilator+seed+1 +verilator+rand+reset+1``), ``corners`` fails with ``+signoff_mutant=15``
on the four lines above and passes without a mutant (``+signoff_mutant=150``). With
``+signoff_mutant=104`` all twelve runs pass and print the same lines as without a mutant.
Gatesim, the faults check and the rest of sign-off were not run. Survivor 90 is open, and so
is the design's unflagged record after a window of about 65,536 cycles.


Survivor 95, stage 1's flush flag without a reset
-------------------------------------------------

The sign-off 1.6d mutants draw on the RTL of 744e944 left survivor 95, ``u_est.u_fetch.pending``
never reset, besides 0, 17, 90 and 103. The check starts such a register at all ones
(``+verilator+rand+reset+1``), so stage 1 owes a flush that no burst asked for. ``clk_est`` is
closed until the first request, so the flush runs at the gate's first edges and the first
burst after reset waits for its 64 steps.

We built the bench by hand with Verilator, as the mutants check does, on the RTL and on a
scratch copy outside the repository in which ``pending`` is left out of the reset branch. In
``workload`` the first record after reset leaves 389 cycles after its window's end on the
mutant against 336 on the RTL, so the bound of 392 cycles for the first record after an empty
estimator no longer catches it.

A directed step at the start of ``resets`` sends a lone burst on carrier 3 (300 noise samples,
200 burst samples and 140 noise samples, one every 9 cycles) after the reset and the same
samples 12,288 cycles later, and expects the two records to leave exactly that many cycles
apart with equal fields. With a lead-in of only 100 noise samples the first stream gave no
record, which we did not look into. On the RTL the step passes and ``resets`` gives
BENCH PASS, both records leaving 5,016 cycles after their stream's first sample. On the
mutant build (``+verilator+rand+reset+1``) ``resets`` fails::

   lone burst: records at 5073 and 5016 cycles after their first samples
   BENCH FAIL cycle 17384: lone burst after reset left at cycle 5152, the same burst 12288 cycles later at 17383, not 12288 cycles apart
   BENCH FAIL cycle 17384: lone burst after reset gave record 649b000003c0b816, the same burst later 64d4000003c0b816

Only ``resets`` was run on both builds by hand. The bench runs table of the verification chapter
describes the step, and the sign-off run of the layout route_11 draws the mutants again on this
bench.
