Bench: both parking places of stage 3, and the survivors of the draw on 665c6a6
===============================================================================

RTL 665c6a6 lets stage 1 and stage 3 give a burst back when its ring runs (`rtl_fix_5
<rtl_fix_5.rst>`_). Stage 3 keeps such bursts in two parking places, and with both taken it
cannot give a burst back, so a started burst whose ring then runs holds it until the run ends.
No bench run reached that state, and the mutants draw on 665c6a6 left survivors 2, 15, 17
(all) and 90, 103, 110 (control). This record covers the new segment and survivors 2, 90 and
110. Survivors 15, 17 and 103 are argued in `rtl_fix_4 <rtl_fix_4.rst>`_, `bench_survivors
<bench_survivors.rst>`_ and `bench_survivors2 <bench_survivors2.rst>`_.


The parking segment
-------------------

``low_rate`` gains a parking segment (``parking_segment`` in the generator, seed 131) between
the closing-run segment and the last own-run segment. Carrier 1 ends a window first so that its
record is in flight when carriers 3, 6 and 4 end theirs 3, 6 and 9 cycles later. Once stage 1
has taken the windows of carriers 3 and 6, the two send 139 samples each in turn, one sample
per cycle between them, and then carrier 4 sends 150 samples in consecutive cycles and
carrier 3 40 more, one every other cycle. Each of the three sent the same pattern 3,840 cycles
before, so its ring runs while it sends. The verification chapter (Both parking places taken)
gives the layout. ``low_rate`` grows from 108,650 to 125,034 cycles and from 80 to 84 records.
The other runs' vectors are unchanged.

We found the layout with a scratch copy of the RTL outside the repository that prints
``est_fetch``'s and ``est_derot``'s takes, stashes, give-backs and restarts, the ``running``
flags, and each cycle in which stage 3 would give a burst back but both places are taken.
A first layout started the turns before stage 1 had taken carrier 6, so stage 1 passed carrier
6 over and only one place was taken. With the turns from 190 cycles after carrier 1's window
end, the copy printed these lines, shown here with its times turned into vector cycles (to
within one cycle) and the 123 lines of the wait cut::

   98650 derot stash c3 parked 00
   98726 derot stash c6 parked 01
   98791 derot start c4
   98834 derot full_wait c4
   ...   (123 cycles)
   98956 derot full_wait c4
   99005 derot last_word c4 void 0
   99006 derot restart1 c6
   99078 derot last_word c6 void 0
   99079 derot restart0 c3

Both places are taken from 98,726 to 99,006. Stage 3 starts carrier 4 from a quiet ring 5
cycles before carrier 4's run, gets no word for 16 cycles from 98,834 and waits out the run.
Ring 3 runs again from 98,987 to 99,051, so place 1 restarts first, a branch that no run had
reached. All four records leave with late 0 and a lead of at least 64 cycles, as the bench
checks them against the measured lead, and ``QUEUE_DROP`` reads 0.

A second scratch copy in which ``est_derot``'s ``full`` is tied low gives carrier 4's burst
back at 98,834 with both places taken. The give-back moves carrier 3's burst to place 1 over
carrier 6's, and ``low_rate`` fails::

   BENCH FAIL cycle 125063: carrier 6 sent 10 records, expected 11
   BENCH FAIL cycle 125063: carrier 6 record 9 is d00008718c2e4030, the model gives c0000870d0734030 (mask e000ffffffffffff)
   BENCH FAIL cycle 125063: carrier 6 record 9: late 1, the model expects 0
   BENCH FAIL run low_rate: 11 failures

The same copy passes ``low_rate`` with the vectors of main, so the segment is the one that
catches it. A third copy restarts place 1 with place 0's coarse offset. It also passes with the
vectors of main and fails on the segment, with carrier 6's record derotated by carrier 3's
offset::

   BENCH FAIL cycle 125063: carrier 6 record 9 is c3cd087fd0bc6013, the model gives c0000870d0734030 (mask e000ffffffffffff)
   BENCH FAIL run low_rate: 1 failures

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``low_rate``, scratch build of the bench
     - vectors of main
     - this branch
   * - RTL 665c6a6
     - BENCH PASS, 1.8 s
     - BENCH PASS, 2.4 s on 6ca0f54
   * - ``full`` tied low
     - BENCH PASS
     - 11 failures
   * - place 1 restarted with place 0's offset
     - BENCH PASS
     - 1 failure
   * - service order pairs, passed over a shut ring
     - 2,770, 21
     - 3,056, 24
   * - window ends at an empty estimator, under the extended bound
     - 13, 11
     - 14, 12

Carrier 4's record leaves ahead of the older bursts of carriers 3 and 6, and carrier 6's ahead
of carrier 3's, and the service order check lets them because those rings were shut (the
three new pairs). Carrier 1's window end is the new empty-estimator case, under an extended
bound of 459 cycles with 150 to spare.


Survivor 2, the walker's age limit on its output
------------------------------------------------

The mutant sets bit 8 of the constant in ``marked_age > LATE_AGE`` of ``u_ring7.u_walker``, so
the time on the walker's outputs is flagged unknown at an age over 4,032 cycles instead of
3,776. It is the change that rtl_fix_4 argues as survivor 3 of its draw. The argument in full:

* ``marked_unknown`` of ring 7 is read only by ``est_queue``, as
  ``timing && marked_unknown[c]``, which sets the sticky late bit of the slot that takes the
  time. The walker itself never reads it, and a time loaded from the spare or from a finished
  read keeps its own flag, which the mutant does not touch.
* So the two designs differ at the queue only when carrier 7's entry takes a time whose age
  lies between 3,777 and 4,032 cycles. The design sets the late bit at the take. In the mutant
  the slot is timed from the next cycle, and the queue's scan visits carrier 7 once every 8
  cycles, where ``age > LATE_AGE`` on the stored stamp sets the same bit. The age is then at
  most 4,040 cycles, so the 16-bit age cannot have wrapped.
* ``clk_est`` stays open while any entry is held (``est_busy``), so the scan runs in every
  cycle between the take and the finish.
* The late bit is read only at the finish, as ``finish_late``. The sweep does not read it. An
  entry is started only after it has a time, and its result needs stage 1's 64 words, the FFT
  and stage 3's 64 words, which is far more than 8 cycles. A fill never writes a held slot.

The late bit is therefore the same at every finish, and every record, ``LATE_COUNT`` and every
other output are the same. The mutant is equivalent at the ports for any input after reset,
not only under the west rules. It cannot be killed.


Survivor 110, the walker's discard with ``marked_valid`` inverted
-----------------------------------------------------------------

The mutant inverts ``marked_valid`` in ``replaced <= complete && marked_valid && spare_valid
&& !taken`` of ``u_ring6.u_walker``. The walker only loads the spare while its outputs hold a
time or move one up in the same cycle, and it empties its outputs only after the spare has
moved up, so ``spare_valid`` implies ``marked_valid`` in every cycle after reset or ``clear``.
The inverted term ``complete && !marked_valid && spare_valid`` is then always 0, and
``replaced`` never rises, which is what survivor 90 (``complete && marked_valid`` stuck at 0)
does in ring 0.

We proved this outside the repository with SymbiYosys, on a copy of ``rtl/ring_walker.v``
with the mutant and two assertions after the first cycle, which holds ``rst_n`` low:
``!spare_valid || marked_valid`` and ``!replaced``. All inputs are free.

.. list-table::
   :header-rows: 1

   * - copy
     - engine
     - result
   * - mutant 110
     - ``smtbmc yices``, k-induction
     - PASS at depth 4, under 1 s
   * - the RTL as it stands
     - the same
     - FAIL in the base case at step 4, on ``!replaced``

A first attempt, a miter of the mutant against survivor 90's change with ``abc pdr``, found no
answer in 15 minutes and was stopped. Survivor 110 is survivor 90 in another ring, and the
argument below covers both.


Survivor 90 under the give-back
-------------------------------

``replaced`` matters only when a third time finishes while both of the walker's slots are held
and no take comes, and only for a take in the very next cycle. Marks come at least 224 samples
apart, and a window is abandoned only with a disable, whose ring is cleared before the carrier
can mark again. So a third time can finish only after a request of that carrier was dropped
(`bench_survivors2 <bench_survivors2.rst>`_), and to kill 90 or 110 a stream must drop a
request of carrier 0 or 6. Every vector run reads ``QUEUE_DROP`` and expects 0, and the
specification states that a stream within the port rule never drops one, so such a stream
would first be a fault of the RTL, not a test.

The specification's argument (Record deadline) bounds a burst's stay at 3,780 cycles against
the 3,826 that the queue's depth allows. It charges every other burst one attempt of at most
105 cycles. The parking segment shows an attempt that the bound does not count: with both
places taken, carrier 4's burst holds stage 3 from its start at 98,791 to its last word at
99,005, 214 cycles, and the hold grows with the run. A run may last up to 480 cycles under
the port rule, so one such hold alone takes the bound past 3,826. Each hold needs two parked
bursts, of one carrier or two, whose rings still run whenever stage 3 becomes free, and another
carrier's run that meets its replay just after stage 3 has started that carrier's burst. We have
not bounded how many of them fit into one stay. So the argument does not show that the queue
keeps every request on 665c6a6, and we built no stream that drops one. Survivors 90 and 110
stay open, neither killed nor shown to be unkillable under the west rules.


Sign-off run
------------

``signoff run signoff/sukkur_bde.toml --only design,bench,coverage,mutants -j 3 --out
/var/cache/tb11/so2`` on commit 61eac10 (RTL 665c6a6) gave SIGNOFF PARTIAL with all four
checks passed. The function-check run of main on the same RTL (fn20) is the reference. A first
run, so1 on 6ca0f54 before the restart of place 1, gave the same mutants and 98.783% of lines
and 97.82% of branches.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - main, fn20
     - this branch, so2
   * - bench
     - 16 of 16 items, ``rtl_simulation_s`` 29.3
     - 16 of 16 items, ``rtl_simulation_s`` 38.6
   * - coverage, lines
     - 98.469% (2,509 of 2,548)
     - 98.980% (2,522 of 2,548)
   * - coverage, branches
     - 97.602% (1,343 of 1,376)
     - 97.965% (1,348 of 1,376)
   * - ``est_derot`` not covered
     - the stash into either place, stash with place 0 taken, restart of place 1
     - nothing
   * - mutants, all modules
     - 27 of 30 (2 proved equivalent), survivors 2, 15, 17
     - the same
   * - mutants, control
     - 17 of 20 (1 set aside), survivors 90, 103, 110
     - the same
   * - workload figures
     - burst 79, lead 940, delay 3,840, latency 2,402 cycles
     - the same

The draw is the same on both, since the RTL is, and the new segment kills none of the
survivors, as the sections above expect. The segment brought the first stash of stage 3 into
any run.

``rtl_simulation_s`` is the sum of the twelve runs' wall times. so1 gave 30.2 s, and so2 38.6 s
while a routing job of the layout flow ran on twelve threads beside it (``corners`` alone took
17.8 s in so1 and 21.6 s in so2 with unchanged vectors). ``low_rate`` grows by 16,384 cycles,
and alone it took 1.8 s with the vectors of main and 2.4 s with those of 6ca0f54 on a quieter
machine. The twelve runs should therefore stay near 30 s, under the 40 s that the bench check
advises, but the 38.6 s of so2 shows how little margin is left on a loaded machine.


Not run or not shown
--------------------

* The bench cannot see the parking places. The segment reaches them on the stage timing of
  665c6a6, where stage 3 takes carrier 4's result 5 cycles before its run. A change of the
  stages' latency can let the segment pass without both places taken, so the layout must be
  probed again after such a change.
* Only ``low_rate`` ran on the scratch copies. Gate-level runs and the rest of sign-off
  did not run.
* Survivors 90 and 110 are open, and so is the question whether a stream within the port rule
  can drop a request on 665c6a6 through holds with both places taken.
* Survivor 2's argument and the invariant behind 110 were worked out by hand. Only the
  invariant was proved, and only on ``ring_walker`` alone.
