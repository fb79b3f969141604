RTL fix 5: a stage gives a burst back when its carrier's run meets the replay
=============================================================================

On 5497edc a carrier whose window ended with a lone sample, and whose next run started just
after stage 1 had taken that burst, held stage 1 for the length of the run. The run's writes
took port A of the carrier's ring in every cycle and the replay of its run of 3,840 cycles
before took port B in every cycle, so stage 1 got no word for about 500 cycles, and every
other carrier's burst waited behind it. The queue's pass-over (``ring_running``) only kept
stage 1 from taking a burst of a carrier that was already in such a run. Stage 3 read on port
B alone, so the replay of a run held it for the run's length even without writes. The
specification listed both as a shortfall (Record deadline, design review X2), with the record
lead held only from 3.31 Msym/s when one such run meets eight simultaneous bursts.

Commit 665c6a6 changes ``ring_mem``, ``est_fetch``, ``est_queue``, ``est_derot`` and
``est_top``. No port of the block and no clock changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``ring_mem``
     - Stage 3's window reader takes port A in cycles where the replay holds port B, and its
       words return in issue order on the port B chain. ``ring_running`` counts only the
       cycles in which writes hold port A while the replay holds port B, the one case in
       which neither reader gets a port. ``ea_abort`` and ``eb_abort`` stop a ring's window
       readers.
   * - ``est_fetch``
     - A burst that gets no word for 16 cycles while its ring runs is given back: the reader
       is stopped, the FFT frame ends with empty steps as a flush, and the next command waits
       16 cycles so that no word of the stopped read is still on the chains.
   * - ``est_queue``
     - A give-back returns the entry to waiting, and it then comes after every waiting entry
       that was not given back. Stage 3's read starts and give-backs count for its
       stale-bit slot.
   * - ``est_derot``, ``est_top``
     - The same give-back for stage 3. The rest of the window passes as empty words and the
       void result is dropped before ``rec_out``. The burst waits in one of two parking
       places, and a result whose ring runs when it comes up is parked without a read.

A first version ranked given-back entries inside the sweep's time compare. Its trial
placement (``make place`` in a scratch build, 177,725 synthesized cells, 61.01%) had the sweep
as the worst ``clk`` path, -0.185 ns from ``u_est.u_queue.scan[1]_reg`` to
``head_ready_reg``. 665c6a6 passes over a given-back entry while any other entry waits
instead, and the path left the 20 worst at placement of route_14.

Bench
-----

The own-run segments of ``low_rate`` (`bench_run_hold <bench_run_hold.rst>`_, verification
chapter, Runs that meet their own replay) fail on 5497edc and pass on 665c6a6. The leads of
the seven other carriers' records, from a scratch copy of the bench that prints every record
(outside the repository), are:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Segment
     - 5497edc
     - 665c6a6
   * - 1
     - 428, 348, 269, 191, 110, 0, 0 (two late)
     - 854, 781, 709, 638, 564, 491, 419
   * - 2
     - 445, 365, 286, 208, 127, 0, 0 (two late)
     - 852, 779, 707, 636, 562, 489, 417
   * - 3
     - 427, 347, 269, 191, 110, 0, 0 (two late)
     - 865, 792, 720, 649, 575, 502, 430

Carrier 7's own record leaves late with lead 0 in all three segments on both RTLs, since its
window is overwritten by the run before any design can read it. ``QUEUE_DROP`` stays 0.

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage,mutants`` on the merged
tree (run fn36, outside the repository): lock 2 of 2, design 14 of 14, bench 16 of 16 (the runs
took 41 s in all, over the command's advice of 40 s), coverage 3 of 3, mutants 2 of 2 with
27 of 30 and 17 of 20 caught. The survivors are 2, 15 and 17 (all) and 90, 103 and 110
(control). Survivor 2 raises the walker's age limit on its output from 3,776 to 4,032 cycles,
the change that rtl_fix_4 argues equivalent as survivor 3 of its draw. Survivor 110 inverts
``marked_valid`` in the walker's discard of its oldest finished time, the branch of survivor 90,
which has no test (README open list). 15, 17, 90 and 103 are the survivors of earlier draws.

Synthesis of 665c6a6 gives 177,843 cells against 175,334 on 5497edc, and placement 109,870
cells at 60.95% (108,590 at 60.70%).

Not run or not shown
--------------------

The gate-level runs, the layout and the sign-off command's full run have not been made on
665c6a6. The own-run segments' second and third layouts rest on the stage timing of 5497edc
(verification chapter). No test reaches stage 3 with both parking places taken, where it
cannot give a burst back.
