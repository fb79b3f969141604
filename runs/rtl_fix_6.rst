RTL fix 6: stage 3 parks its bursts in their queue entries
==========================================================

On 665c6a6 stage 3 kept the bursts it gave back in two parking places. With both taken it
could neither park a result whose ring ran when it came up nor give back a burst whose ring
started to run during the read, so such a burst held stage 3 until the run ended, and stages 1
and 2 stopped behind it. A parked burst restarted only if its ring was quiet in the cycle
stage 3 became free. Two carriers that ran briefly at each end of a hold therefore kept both
places taken while five other carriers' runs held stage 3 in turn, about 263 cycles each, and
four of eight simultaneous records at 3.5 Msym/s left late (`probe_parking
<probe_parking.rst>`_). At 2.8 Msym/s three holds made six late.

Commits bcc4566 and 9992ff8 change ``est_derot``, ``est_queue`` and ``est_top``. No port of the
block and no clock changes.


The mend
--------

We looked at three ways to make room for every burst that stage 3 has to park.

* Giving the burst back to the queue, so that stage 1 reads it again as after its own
  give-back. A carrier's bursts pass every stage in order, and the queue frees the carrier's
  oldest entry with each result. Stage 1 and the FFT can already hold later bursts of the same
  carrier when stage 3 gives one back, so these would have to be voided on their way and
  their entries counted again, and stage 1's give-back and both stale-word slots count on the
  same positions. That is the largest change of the three.
* A place per carrier. One carrier can need more than one place, since a burst given back can
  be followed by results of the same carrier that come up while its ring still runs, up to all
  three of its entries.
* The queue entries themselves. A carrier's parked bursts are always the entries right after
  those that stage 3 has taken, since a given-back burst is the last one stage 3 took and a
  result parked without a read is the first one it has not. One count per carrier and a coarse
  offset per entry then hold every parking state, and the window address is already in the
  entry.

We took the third. Stage 3 can now park every burst of the queue, so it never waits for a
place, and a started burst whose ring runs is given back after 16 cycles without a word
whatever else is parked.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``est_queue``
     - A parked count per carrier and a 10-bit coarse offset per entry. A give-back from stage 3
       writes the offset into the entry that stage 3 took last, and a result parked without a
       read into the entry after the parked ones. ``parked`` and ``parked_entry`` give stage 3
       each carrier's first parked burst as window address and offset.
   * - ``est_derot``
     - The two places, their shift logic and the ``full`` conditions are gone. A result whose
       ring runs or whose carrier has a parked burst is parked (``stash``) whenever no parked
       burst can restart, so stage 3 never leaves a result waiting. Parked bursts still wait
       while stage 2 offers a result that can start. Among them the carriers take turns from the
       one after the carrier restarted last (9992ff8), where 665c6a6 took place 0 first.
   * - ``est_top``
     - The new signals between the two.

The turns answer the second half of the fault. With a fixed order, a carrier whose runs stop
its burst again and again could restart ahead of another parked burst every time both can
start. With the turns it comes after every other parked burst that can start at that moment.


Probe streams
-------------

We ran the streams of probe_parking and two of our own on a scratch build of the bench with a
copy of 9992ff8 that prints stage 1's and stage 3's takes, give-backs, stashes, restarts and
last words (outside the repository), and on the scratch build of 665c6a6 that probe_parking
used. The streams come from probe_parking's scratch generator, with its layouts unchanged for
the first four rows. Spare is the number of cycles by which the last record beats its deadline.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Stream
     - 665c6a6
     - 9992ff8
   * - 3.5 Msym/s, five runs, seeds 140 to 145
     - 12 failures on each, 4 records late by up to 256 cycles
     - BENCH PASS on each, spare 603 to 607
   * - 2.8 Msym/s, three runs
     - 18 failures, 6 records late by up to 395 cycles
     - BENCH PASS, spare 84
   * - 3.5 Msym/s, the windows alone
     - BENCH PASS, spare 877
     - BENCH PASS, spare 877
   * - 2.8 Msym/s, the windows alone
     - BENCH PASS, spare 353
     - BENCH PASS, spare 353
   * - 2.8 Msym/s, five short runs placed for 9992ff8
     - 1 failure (first-exit bound), spare 143
     - 15 failures, 4 records late by up to 256 cycles
   * - 3.5 Msym/s, the same runs
     - 1 failure (first-exit bound), spare 667
     - 5 failures (service order, first-exit bound), spare 268

On 9992ff8 stage 3 parks the results of carriers 0 and 1 at 7,214 and 7,286 as before, starts
carrier 2 at 7,358 and gives it back at 7,405, 28 cycles into the carrier's run, where
665c6a6 held it to 7,621::

   7214 derot stash c0 parked 00000000
   7286 derot stash c1 parked 00000001
   7358 derot start c2
   7405 derot give_back c2 parked 00000011
   7446 derot last_word c2 void 1
   7447 derot start c3
   ...
   7741 derot start c7
   7812 derot last_word c7 void 0
   7813 derot restart c0 parked 00000111
   7892 derot last_word c0 void 0
   7893 derot restart c2 parked 00000110
   7965 derot last_word c2 void 0
   7966 derot restart c1 parked 00000010
   8039 derot last_word c1 void 0

The copy also printed any cycle in which stage 3 was free with a result offered and did not
take it, and any read that went 40 cycles without a word. Neither came up in any stream of
the table. The first four rows gave the same exits on bcc4566, before the turns.

The runs of carriers 3 to 6 were placed for the stage timing of 665c6a6, so on 9992ff8 they
start after stage 3 has read those carriers' windows, and stage 3 gives back only carrier 2.
The streams therefore show that the holds are gone, not what the most harmful layout for
9992ff8 costs. That cost is one read per parked burst for its own record (see below).


Deadline bound
--------------

The specification's Record deadline section charged one attempt of 105 cycles for every other
burst and counted a burst's own give-backs in its ring wait, and it left out the hold with both
places taken. Counting the cases again on 9992ff8, two of them go beyond the terms the bound
had. A burst that a stage gives back or parks waits behind every burst that stage 1 serves
before it (at stage 1 behind every entry that waits without a give-back, at stage 3 behind
every result that stage 2 offers), and these include bursts requested after it, which the count
of 23 entries that the queues hold does not cover. Among parked bursts, each other carrier's
goes ahead of it once more while it can start. The first of these holds for stage 1 on 665c6a6
as well. So the bound now states 3,675 cycles for a burst that no stage gives back or parks and
whose carrier has none given back or parked ahead of it, which includes a parked burst that
stage 3 restarted just before and is under way, and it leaves the given-back and parked bursts
open. Interface and the review table (X2) say the same.

Among eight simultaneous bursts, a parked burst is read again after the others, so its record
leaves about one stage 3 read after the last of them. With the budget of 100 cycles per read
the lead is then met from 2.82 Msym/s with one parked burst, from 3.05 with three and from
3.33 with five. The measured read is shorter, and the probe streams with three parked bursts
keep 84 cycles of spare at 2.8 Msym/s.

The last two rows of the table test that cost. Carriers 0 and 1 keep their first pattern of
probe_parking, so stage 3 parks their results, and carriers 2 to 6 each send 60 samples in
consecutive cycles from T + 377, 466, 555, 644 and 733, just after stage 3 starts their bursts
on 9992ff8, each after the same samples 3,840 cycles before. Stage 3 gives back all five, 43 to
46 cycles after each start, and the flush of the rest of each window takes it to about 88
cycles per attempt. It then restarts the seven parked bursts in turn after carrier 7::

   BENCH FAIL cycle 13997: carrier 3 record 0 left at vector cycle 8210, 43 cycles after its latest exit 8167
   BENCH FAIL cycle 13997: carrier 4 record 0 left at vector cycle 8285, 115 cycles after its latest exit 8170
   BENCH FAIL cycle 13997: carrier 5 record 0 left at vector cycle 8359, 186 cycles after its latest exit 8173
   BENCH FAIL cycle 13997: carrier 6 record 0 left at vector cycle 8432, 256 cycles after its latest exit 8176
   BENCH FAIL cycle 14014: 4 late records, the model expects 0 and 0 more by their leads

``LATE_COUNT`` reads 4, and the late flags are right. On 665c6a6 the same stream holds stage 3
once, for carrier 2's run, and the later runs then miss their reads, so it passes except for
the bench's first-exit bound. The stream shows that each of five runs at the right cycles costs
stage 3 about 88 cycles on top of the burst's later read on 9992ff8. A stream placed for
665c6a6 with the same number of runs holds stage 3 instead (probe_parking), and neither RTL
meets the lead at 2.8 Msym/s against all such streams. At 3.5 Msym/s the records of this stream
leave at least 268 cycles inside their deadlines. The service-order and first-exit failures
there are the bench's own bounds, which do not expect seven parked bursts to go after carrier
7.


Sign-off run and synthesis
--------------------------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage,mutants -j 3`` on
9992ff8 (run so1, outside the repository) ended SIGNOFF PARTIAL with four checks passed and
``lock`` not applicable. The figures of bench_give_back's run so2 on 665c6a6, with the parking
segment, are beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - 665c6a6, so2
     - 9992ff8, so1
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16 items, ``rtl_simulation_s`` 38.6
     - 16 of 16 items, ``rtl_simulation_s`` 31.7
   * - coverage, lines
     - 98.980%
     - 98.976%
   * - coverage, branches
     - 97.965%
     - 97.962%
   * - mutants, all modules
     - 27 of 30 (2 proved equivalent), survivors 2, 15, 17
     - the same
   * - mutants, control
     - 17 of 20 (1 set aside), survivors 90, 103, 110
     - the same
   * - workload figures
     - burst 79, lead 940, delay 3,840, latency 2,402 cycles
     - the same

A second run of the same checks, so2 on d4f7c1c (the same RTL with these documents), gave the
same results and draw, with ``rtl_simulation_s`` at 44.6 and the bench's note that the runs
took over 40 s. The machine then had a load of about 6, and so1 ran at 31.7 s with unchanged
vectors, so the 40 s advice is at risk on a loaded machine, as in bench_give_back.

The coverage check lists no line or branch of ``est_derot`` or ``est_queue`` as uncovered.
Three mutants of the draw fall in the two units (a slot index compare of ``est_queue``, the
drop pulse, and ``power_count`` in ``est_derot``), and all three are caught. None is in the
lines that this change adds. The survivors are those of 665c6a6, argued in bench_give_back and
the records it names.

``make synth`` on 9992ff8 and on 665c6a6, each in a build folder outside the repository, gives:

.. list-table::
   :header-rows: 1

   * - figure
     - 665c6a6
     - 9992ff8
   * - synthesized cells
     - 177,843
     - 182,467
   * - logic cells
     - 86,330
     - 87,753
   * - flip-flops
     - 16,443
     - 16,656
   * - buffers
     - 91,501
     - 94,702
   * - clock gates
     - 753
     - 775

The 213 more flip-flops are the queue's coarse offsets (240), the parked counts (16) and the
turn (3), less the two places (46). No placement or timing was run, so the new paths from
``ring_running`` through the turn to the port B command registers were not timed.


Not run or not shown
--------------------

* Gate-level runs, the layout and the sign-off command's full run were not made on 9992ff8.
  The lock check reported N/A, since the worktree has no lock folder beside it.
* No bench segment reaches the new states on purpose. The parking segment of ``low_rate`` was
  laid out for 665c6a6, and the verification chapter (Both parking places taken) still
  describes that RTL's places.
* The probe streams ran only on the scratch bench, on RTL, and were not added as tests.
* No stream that drops a request was searched for, on either RTL, and the bound does not show
  that none exists for given-back or parked bursts.
