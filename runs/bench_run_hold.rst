Bench: a carrier's run that meets the replay of its own run
===========================================================

A carrier may send 480 samples in consecutive cycles once in 3,840 cycles. When such a run
meets the replay of the carrier's run of 3,840 cycles before, its writes hold port A of the
carrier's ring and the replay holds port B, in every cycle. The RTL of 5497edc lets a stage
that has taken that carrier's burst wait out the run, and every other burst waits behind it.
Bursts at 2.8 Msym/s have the least spare time before their deadline, so their records then
leave late. The bench had no stream of this kind, and all its runs passed on this RTL.


The traffic
-----------

``low_rate`` gains three own-run segments after its two slots, built by ``own_run_segment``
with seeds 129 plus the second run's start, each after a quiet spell that starts on a period
boundary of ``now``. The slots and their 16 records are unchanged. Cycle 0 of a segment is
carrier 7's first sample.

* Carrier 7 sends samples 0 to 446 in cycles 0 to 446, sample 447 alone, and 479 more in
  consecutive cycles. A burst of amplitude 646 on samples 224 to 447 is marked at sample 192,
  so the lone sample ends the window. The second run repeats the 64 window words that the
  estimator reads, because it overwrites them before any design can read them, and carries
  a burst elsewhere so that the detector does not open a second window.
* Carriers 0 to 6 send one sample every 10.27 cycles (2.80 Msym/s) and nothing while carrier 7's
  runs hold the west port. Each has a burst of 400 samples at amplitude 540 to 852, and their
  windows end in seven consecutive cycles. Noise is 20 per component on every carrier.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 18 40

   * - Segment
     - Lone sample
     - Second run
     - Other windows end
     - Meant to hold
   * - 1
     - 3,805
     - 3,843 to 4,321
     - 3,831 to 3,837
     - stage 1, just after its take
   * - 2
     - 3,805
     - 3,862 to 4,340
     - 3,831 to 3,837
     - stage 1, after about 40 of 64 reads
   * - 3
     - 3,645
     - 3,850 to 4,328
     - 3,680 to 3,686
     - stage 3, from its take

Every record of carriers 0 to 6 must leave with late 0 and a lead of at least 64 cycles.
Carrier 7's record must leave, late in segments 1 and 2 by the generator's new port rule, and
in segment 3 with the late flag that its measured lead gives. ``QUEUE_DROP`` is read as 0
after each segment. The run grows from 19,341 to 79,978 cycles and simulates in 1.5 s.


Results on the RTL of 5497edc
-----------------------------

A scratch copy of the testbench with prints of ``est_top``'s takes, stage 1's and stage 3's
returned words and the east records ran ``low_rate``. Cycles are those of the segment.

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - Segment
     - Estimator
     - Records of carriers 0 to 6 (lead, late)
   * - 1
     - Stage 1 takes carrier 7 at 3,825, has 16 words by 3,847 and its 64th at 4,330.
     - 428, 348, 269, 191, 110, then 0 and 0 late (carriers 5 and 6)
   * - 2
     - Stage 1 takes carrier 7 at 3,825, has 40 words by 3,871 and its 48th at 4,295.
     - 445, 365, 286, 208, 127, then 0 and 0 late
   * - 3
     - Stage 1 reads carrier 7 from 3,665 to 3,735. Stage 3 takes it at 3,837 and gets its
       first word at 4,290 (7 to 10 cycles for the others). Stage 1 stalls from 3,957 to
       4,357 behind the full FFT.
     - 427, 347, 269, 191, 110, then 0 and 0 late

Carrier 7's records leave at 4,541, 4,524 and 4,393, late with a lead of 0, and no request is
dropped. The run fails with::

   BENCH FAIL cycle 80007: carrier 5 record 2: late 1, the model expects 0
   BENCH FAIL cycle 80007: carrier 5 record 3: late 1, the model expects 0
   BENCH FAIL cycle 80007: carrier 5 record 4: late 1, the model expects 0
   BENCH FAIL cycle 80007: carrier 6 record 2: late 1, the model expects 0
   BENCH FAIL cycle 80007: carrier 6 record 3: late 1, the model expects 0
   BENCH FAIL cycle 80007: carrier 6 record 4: late 1, the model expects 0
   BENCH FAIL cycle 80024: 9 late records, the model expects 2 and 1 more by their leads
   BENCH FAIL run low_rate: 7 failures


Service order
-------------

A stage 1 that passes over carrier 7 while its ring is shut would send the seven records ahead
of carrier 7's older one, which the service order check would fail. The check now lets a record
leave ahead of an older burst's when, in some 8 of the 376 cycles before the younger record's
exit, 4 carry a sample of the older burst's carrier and one 3,840 cycles before. It looks at
this only for a pair in the wrong order, so every run still checks the same pairs, and on the
RTL of 5497edc no pair needs it. A first version left every such pair out before comparing
exits, which dropped 1,810 pairs of ``corners`` from the check, and its shut test on every
pair made the runs take 356 s in all (``bursts`` 207 s).


Sign-off
--------

``signoff run signoff/sukkur_bde.toml --only design,bench -j 3`` on this branch, with the RTL of
5497edc, passes ``design`` (14 of 14) and fails ``bench`` on ``low_rate`` alone (15 of 16 items).
The other eleven runs pass. The runs took 46 s in all, ``corners`` 29.2 s and ``low_rate``
5.8 s of it::

   FAIL  bench        15 of 16 items passed, 72 s
           fail run/test=low_rate: BENCH FAIL cycle 80007: carrier 5 record 2: late 1, the model expects 0
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

``low_rate`` checks 700 pairs for service order. Its first-record bound holds for the three
window ends of carrier 7 under the extended bound, with 82 cycles to spare in segment 3.


Closing runs (design review X2)
-------------------------------

The review's stream for X2 has eight carriers that send runs of about 420 samples in turn, each
run written while port B replays the carrier's run of 3,840 cycles before and starting 45 cycles
after a lone sample that ends a window of the same carrier. Stage 1 takes that window's burst
just before the run. The bench had no such stream, so ``low_rate`` gains a closing-run segment
(``closing_run_segment``, seed 130) between the second and third own-run segments: four periods
of 3,852 cycles and a last run of 224 samples, 32 windows closed by a lone sample and late by the
port rule, and 8 windows inside the first period's runs that must leave on time. Each carrier
sends exactly 480 samples per period, so an overwritten window still reads its own words. The
run grows to 108,650 cycles and 80 records.

The figures come from a scratch copy of the testbench that prints ``est_top``'s requests, takes,
give-backs and drops and each record's exit, on both RTLs. Cycles are counted from the start of
the closed window's next run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Closed windows (32)
     - 5497edc
     - 665c6a6
   * - Taken 20 cycles before to 13 after the run's start
     - 22
     - 20
   * - What stage 1 does with them
     - holds each until the run ends, next take 463 to 922 cycles later
     - gives each back 17 to 49 cycles after the take, takes it again at 414 to 425 (239
       to 250 behind the last run of 224)
   * - Exit less request
     - 544 to 1,128 cycles (14 over 1,100)
     - 547 to 742 cycles
   * - ``QUEUE_DROP``
     - 0
     - 0
   * - Leads of the 8 windows inside a run
     - 3,113 to 3,123
     - 3,113 to 3,123

The stays of 5497edc match the review's 1,130 cycles. That RTL passes the segment, since no
burst of another carrier waits while stage 1 is held, and the records closed by a lone sample
are late on both RTLs by their age alone. With the segment in place, ``low_rate`` on 5497edc
fails only in the own-run segments::

   BENCH FAIL cycle 53552: host read 3 of 038 at vector cycle 53523 gave 00000004, expected 00000002 under mask 0000ffff
   BENCH FAIL cycle 108679: carrier 5 record 2: late 1, the model expects 0
   BENCH FAIL cycle 108679: carrier 5 record 9: late 1, the model expects 0
   BENCH FAIL cycle 108697: 41 late records, the model expects 34 and 1 more by their leads

The ``LATE_COUNT`` read is new. The closing-run segment's late records give the second own-run
segment a read between late records, and it counts the two late records of carriers 5 and 6
from the first segment.


Bench time
----------

On 665c6a6 the runs took 43 s in all before the new segment, ``corners`` 23.9 s and ``low_rate``
5.7 s. Timestamped output showed that the first-record bound under clustered arrival took most
of it, 4.3 s of ``low_rate`` and about 10 s of ``corners``. Its port model asks, for every sample
of a carrier in a run, how many of the carrier's samples wait for their launch, each time with a
binary search of the arrival queue, and ``stage3_excess`` asks it again for every start cycle.
The testbench now keeps each answer per sample, since it depends on earlier samples only.
Every line that ``low_rate`` and ``corners`` print is unchanged, and standalone they take 1.2 s
and 13.0 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``--only design,bench -j 3``
     - All runs
     - ``corners``
     - ``low_rate``
   * - 665c6a6, before
     - 43 s
     - 23.9 s
     - 5.7 s
   * - 665c6a6, with the closing-run segment
     - 34 s
     - 18.2 s
     - 5.3 s
   * - 5497edc, with the closing-run segment
     - 38 s
     - 21.9 s
     - 4.9 s

The three runs share the machine, so a run takes up to half as long again as it does alone.
No segment or check was removed, and no stimulus was shortened.


Open points
-----------

* The segments were written before the mend. On 665c6a6 ``low_rate`` passes them all, with the
  closing-run segment, and the bench passes 16 of 16 items.
* Segments 2 and 3 rest on stage timing probed on this RTL. A change of stage 1's or stage 3's
  latency moves the point at which the second run meets the window.
* In segment 3 stage 3 waits for the replay of the first run. It reads on port B alone, so the
  second run, which starts after the take, adds nothing to that wait on this RTL.
* A record that leaves ahead of an older burst whose carrier was in such a run now passes the
  service order check. The RTL of 9c2ce6b broke the order in the runs in turn (verification
  chapter, Runs in turn), where every carrier sends runs, so that miss may now pass. That RTL
  was not run again.
* No run breaks the order on this RTL, so the passing branch of the check has not been reached.
  The shut test itself found carrier 7's ring shut for 22 pairs of ``low_rate`` in the first
  version.
* The closing-run segment passes on 5497edc. Its held bursts delay no record of another
  carrier past its deadline, because every other window of the stream ends after the hold, so
  it tests the give-back on the review's stream but would not catch a design that holds stage 1
  for a run. The own-run segments do.
* Its 8 on-time records leave with leads above 3,000 cycles, so their lead check is loose.
  Bursts that wait at each take would not give the hold of X2 on 5497edc, since the review
  found that a hold needs stage 1 free from about 70 cycles before to 8 cycles after the run's
  start. A burst served then moves the take into the run, where stage 1 passes the carrier
  over. This was not simulated.
* Which closed windows stage 1 takes before their run rests on the stage timing of each RTL
  (22 of 32 on 5497edc, 20 on 665c6a6). The checks rest on leads, flags, counts and drops,
  which do not depend on it.
