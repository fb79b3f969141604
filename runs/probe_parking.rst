Probe: holds of stage 3 with both parking places taken, on 665c6a6
===================================================================

The question was whether a stream that keeps the west port rules can make a requirement fail
through the hold that `bench_give_back <bench_give_back.rst>`_ left open. It can. Eight bursts
at 3.5 Msym/s whose windows end within 21 cycles give four late records, the last one 254
cycles past its deadline, because stage 3 is held five times in a row with both parking places
taken. At 2.8 Msym/s three such holds make six of eight records late. No request was dropped
in these streams, and we did not search for one that drops.


The argument
------------

Stage 3 parks a burst whose ring runs when its result comes up, and with both places taken it
neither parks nor gives back. A burst that it starts from a quiet ring then holds it for as
long as that ring runs, and stages 1 and 2 stop behind it once the FFT has a result waiting.
When the read ends, a parked burst restarts only if its own ring is quiet in that cycle. So the
two parked bursts stay parked as long as their carriers run briefly at every end of a hold,
and each end of a hold can start the next carrier's burst, whose run then holds stage 3 again.

The costs under the port rule are small. A parked carrier needs one short run when its result
comes up and 15 samples at each end of a hold, each repeating its samples of 3,840 cycles
before, so that both ports are taken in four of eight cycles. A holding carrier needs one run
of about 200 samples in consecutive cycles that repeats a run of 3,840 cycles before. Its
window of 256 samples lies between the two, so it stays within 480 samples in any 3,840
cycles. Each hold lasts the run plus the rest of the window read, about 263 cycles, against
the attempt of at most 105 cycles that the Record deadline section of the specification charges.
Five holds take about 1,320 cycles of stage 3 where five normal reads take about 365, and the
difference is more than the 877 cycles of spare that the last of eight simultaneous records has
at 3.5 Msym/s on this RTL.


The failing stream
------------------

All carriers are enabled at cycle 0 with the thresholds at reset. Every sample is noise of 20
per component, except the burst in each window.

* Each carrier c sends 150 samples for its detector to settle, in cycles 320 + 8 j + c.
* Each carrier's window ends at cycle T + 3 c, with T = 7,000. Its 256 samples come at the
  3.5 Msym/s pace (8.214 cycles), each moved to the next free cycle on a clash. The first 32
  are noise and the last 224 a burst at amplitude 600 to 800, so that the marked sample is the
  window's first.
* After the window each carrier sends the samples in the table below, and it sent the same
  pattern exactly 3,840 cycles earlier, before its window started.
* Each carrier ends with 8 samples in cycles T + 3,000 + 8 j + c.

.. list-table:: Samples after the window, from cycle T
   :header-rows: 1
   :widths: 14 86

   * - Carrier
     - Samples
   * - 0
     - 112 in every other cycle from T + 150, then 15 in every other cycle from T + 602,
       T + 870, T + 1,131 and T + 1,392
   * - 1
     - the same pattern, one cycle later than carrier 0
   * - 2
     - 200 in consecutive cycles from T + 377
   * - 3
     - 200 in consecutive cycles from T + 632
   * - 4
     - 200 in consecutive cycles from T + 900
   * - 5
     - 200 in consecutive cycles from T + 1,161
   * - 6
     - 200 in consecutive cycles from T + 1,422
   * - 7
     - none

The most samples of one carrier in any 3,840 cycles are 428 for carriers 0 and 1, 456 for
carriers 2 to 6 and 256 for carrier 7. The reference model accepts the stream without an
overrun and expects all eight records on time, since every window spans 2,095 cycles.

We ran the stream on a scratch build of the bench with a copy of the RTL that prints the takes,
stashes, restarts and last words of ``est_derot`` and the ``running`` flags (the copy that
bench_give_back used, unchanged otherwise). Its lines, in vector cycles to within one cycle::

   7214 derot stash c0 parked 00
   7286 derot stash c1 parked 01
   7358 derot start c2
   7621 derot last_word c2 void 0
   7622 derot start c3
   7884 derot last_word c3 void 0
   7885 derot start c4
   8150 derot last_word c4 void 0
   8151 derot start c5
   8415 derot last_word c5 void 0
   8416 derot start c6
   8679 derot last_word c6 void 0
   8680 derot restart0 c0
   8755 derot start c7
   8827 derot restart0 c1

Between each start and last word, stage 3 printed ``full_wait`` in every cycle from 16 cycles
into the carrier's run to its end, for example from 8,450 to 8,625 for carrier 6. The bench then failed::

   BENCH FAIL cycle 13997: carrier 0 record 0: late 1, the model expects 0
   BENCH FAIL cycle 13997: carrier 0 record 0 left at vector cycle 8792, 111 cycles after its latest exit 8681
   BENCH FAIL cycle 13997: carrier 1 record 0 left at vector cycle 8938, 254 cycles after its latest exit 8684
   BENCH FAIL cycle 13997: carrier 6 record 0 left at vector cycle 8717, 17 cycles after its latest exit 8700
   BENCH FAIL cycle 13997: carrier 7 record 0 left at vector cycle 8864, 161 cycles after its latest exit 8703
   BENCH FAIL cycle 14014: 4 late records, the model expects 0 and 0 more by their leads
   BENCH FAIL run low_rate: 12 failures

Here "latest exit" is the deadline, the marked cycle plus 3,776. The late records carry late 1
and lead 0, and ``LATE_COUNT`` reads 4, so the flag is right and the lead is what fails.
``QUEUE_DROP`` reads 0. The other failures are the bench's own bounds: the first-exit bound
(659 cycles after carrier 0's window end, over 582) and the service order (carrier 7's record
leaves before the older one of carrier 1).

.. list-table:: Record exits against their deadlines (vector cycles)
   :header-rows: 1

   * - Carrier
     - Deadline
     - Without the patterns
     - With the patterns
   * - 0
     - 8,681
     - 7,313
     - 8,792 (late)
   * - 1
     - 8,684
     - 7,387
     - 8,938 (late)
   * - 2
     - 8,687
     - 7,460
     - 7,659
   * - 3
     - 8,691
     - 7,532
     - 7,922
   * - 4
     - 8,694
     - 7,607
     - 8,188
   * - 5
     - 8,697
     - 7,681
     - 8,453
   * - 6
     - 8,700
     - 7,754
     - 8,717 (late)
   * - 7
     - 8,703
     - 7,826
     - 8,864 (late)

The same layout failed with the same 12 failures on six noise and burst draws (seeds 140 to
145). On one of them every event came 2 cycles later, which the layout absorbs.

At 2.8 Msym/s, the lowest rate of the guarantee, three holds are enough. With the windows
spanning 2,618 cycles and the patterns of carriers 5 and 6 and the last two short runs of
carriers 0 and 1 left out, stage 3 is held by carriers 2, 3 and 4 at the same cycles as above
and six records are late, the last one by 395 cycles (18 failures). Without the patterns the
last record leaves 353 cycles before its deadline::

   BENCH FAIL cycle 13997: carrier 1 record 0 left at vector cycle 8556, 395 cycles after its latest exit 8161
   BENCH FAIL cycle 13997: carrier 7 record 0 left at vector cycle 8482, 303 cycles after its latest exit 8179
   BENCH FAIL cycle 14014: 6 late records, the model expects 0 and 0 more by their leads

That stream has at most 398 samples of carriers 0 and 1 and 456 of carriers 2 to 4 in any
3,840 cycles. It ran on one draw only.


Streams tried
-------------

Each stream was a single run of 8 records, built by a scratch generator on the reference
model and run as ``low_rate`` on the scratch bench. The layouts were tuned one hold at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stream
     - Outcome
   * - the eight windows alone
     - BENCH PASS, last record 877 cycles before its deadline
   * - carriers 0 and 1 running to T + 310 only
     - stage 3 restarts carrier 0 at 7,307 before carrier 2 comes up, so no hold, BENCH PASS
   * - one hold (carrier 2), first short runs of 0 and 1 ending 6 cycles early
     - carrier 2 holds stage 3 from 7,358 to 7,621, then carrier 0 restarts, 1 failure (first-exit bound)
   * - two and three holds
     - the next end of a hold missed by 1 to 6 cycles, then the parked bursts restart
   * - five holds, carriers 0 and 1 first running to T + 360
     - 12 failures as above, but with another draw stage 3 reached carrier 2 two cycles later,
       restarted carrier 0 first and passed
   * - the layout above
     - 12 failures on all six draws

The layout rests on the stage timing of 665c6a6 to within a few cycles. The short runs of
carriers 0 and 1 must cover the cycle after each last word, with about 6 cycles to spare on
either side, and any change in the latency of stage 1, 2 or 3 moves those cycles.


Can the hold repeat into a dropped request?
-------------------------------------------

The stream above shows that the hold repeats: the two parked bursts stay parked through five
holds, and stage 3 is held from 7,358 to 8,679. The longest stay in it, carrier 1's, is about
1,920 cycles from its request, against the 3,826 that the queue's three entries per carrier
allow, so nothing is dropped.

A drop needs one burst to stay over 3,826 cycles while its carrier ends three more windows, which
takes at least 672 of its samples and so more than 3,840 cycles. With one window per hold, each
holding carrier can hold about once per 3,840 cycles, which gives seven carriers about 2,000
cycles of holds per period, plus the normal service of the other waiting bursts. That is close
to 3,826 but not clearly over it. A holding carrier whose run is also its next window could hold
more often, and the victim's own windows would have to keep its ring running at each end of a
hold. We did not build such a stream, so neither a drop nor its absence is shown.


Not run or not shown
--------------------

* No stream that drops a request was tried, so survivors 90 and 110 stay open.
* Only 3.5 and 2.8 Msym/s were run, the second on one draw. Rates in between were not.
* Only the scratch bench with the printing RTL copy ran, on RTL only. The vectors in the
  repository and the bench are unchanged, and the stream was not added as a test.
* The stream makes the eight bursts simultaneous by their window ends, with runs of noise
  before and after the windows that the interface allows. A channelizer at a steady sample
  rate would not send such runs.
