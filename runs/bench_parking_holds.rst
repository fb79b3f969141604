Bench: stage 3 held in turn with both parking places taken
===========================================================

`probe_parking <probe_parking.rst>`_ found streams within the west port rules in which stage 3
of RTL 665c6a6 is held again and again with both parking places taken, so that four of eight
simultaneous records at 3.5 Msym/s, and six at 2.8 Msym/s, leave late. Those streams ran only
on a scratch bench. ``low_rate`` now carries both of them as parked-hold segments built by the
generator, with the bench's usual checks. Both segments fail on 665c6a6 and pass on the RTL of
9992ff8, which parks stage 3's bursts in their queue entries.


The segments
------------

``parked_hold_segment`` in ``model/gen_cases.py`` builds each segment after the parking segment,
on a period boundary of ``now`` after a quiet spell, as the other segments of ``low_rate`` do.
It follows the probe's layout cycle for cycle from the segment's start: eight windows end in
cycles W to W + 21, carriers 0 and 1 then keep their rings running in short spells, and carriers
2 to 6 (at 2.8 Msym/s carriers 2 to 4) send runs of 200 samples in turn. Every pattern after
a window was also sent 3,840 cycles before it. The verification chapter (Stage 3 held in turn
with both places taken) gives the layout.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Segment
     - Starts at
     - W
     - Holds planned
   * - 3.5 Msym/s, seed 132
     - 110,592
     - 117,592
     - 5
   * - 2.8 Msym/s, seed 133
     - 131,072
     - 138,072
     - 3

The generator checks that every window is marked at its first sample and ends at its planned
cycle, that the model expects all eight records on time, and that no carrier sends more than
480 samples in any 3,840 cycles. It reports 456 at most. In a scratch copy with carrier 6's run
lengthened to 230 samples the generator stops with::

   bde.ModelError: walker: carrier 6 breaks the port rule at cycle 117569

Each record carries its deadline, the marked cycle plus 3,776, as its latest exit, and
``QUEUE_DROP`` is read as 0 after each segment. ``low_rate`` grows from 125,034 to 165,994
cycles and from 84 to 100 records, and the last own-run segment moves from cycle 110,592 to
151,552. The other runs' vectors are unchanged.


On RTL 665c6a6
--------------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench -j 3 --out /var/cache/tb13/so_old``
on b0efb3e gave SIGNOFF FAIL: ``design`` passed (14 of 14), ``bench`` failed on ``low_rate``
alone (15 of 16 items) and ``lock`` had nothing to compare from the worktree. ``low_rate`` had
27 failures, all in the two new segments::

   BENCH FAIL cycle 166023: carrier 0 record 9 left at vector cycle 119386, 113 cycles after its latest exit 119273
   BENCH FAIL cycle 166023: carrier 0 record 10 left at vector cycle 139335, 105 cycles after its latest exit 139230
   BENCH FAIL cycle 166023: carrier 1 record 10 left at vector cycle 119532, 256 cycles after its latest exit 119276
   BENCH FAIL cycle 166023: carrier 1 record 11 left at vector cycle 139628, 395 cycles after its latest exit 139233
   BENCH FAIL cycle 166023: carrier 4 record 11 left at vector cycle 139260, 18 cycles after its latest exit 139242
   BENCH FAIL cycle 166023: carrier 5 record 10 left at vector cycle 139409, 164 cycles after its latest exit 139245
   BENCH FAIL cycle 166023: carrier 6 record 10 left at vector cycle 119311, 19 cycles after its latest exit 119292
   BENCH FAIL cycle 166023: carrier 6 record 11 left at vector cycle 139482, 234 cycles after its latest exit 139248
   BENCH FAIL cycle 166023: carrier 7 record 9 left at vector cycle 119458, 163 cycles after its latest exit 119295
   BENCH FAIL cycle 166023: carrier 7 record 10 left at vector cycle 139554, 303 cycles after its latest exit 139251
   BENCH FAIL cycle 166023: carrier 5 record (marked cycle 135498) left at 139438, before the record of carrier 1 (marked cycle 135486, window end 138104)
   BENCH FAIL cycle 166023: carrier 6 record (marked cycle 135501) left at 139511, before the record of carrier 1 (marked cycle 135486, window end 138104)
   BENCH FAIL cycle 166023: carrier 7 record (marked cycle 115548) left at 119487, before the record of carrier 1 (marked cycle 115529, window end 117624)
   BENCH FAIL cycle 166023: carrier 7 record (marked cycle 135504) left at 139583, before the record of carrier 1 (marked cycle 135486, window end 138104)
   BENCH FAIL cycle 166023: carrier 0 window ended at 117621 with the estimator empty, and the next record left 661 cycles later, over 582
   BENCH FAIL cycle 166023: carrier 0 window ended at 138101 with the estimator empty, and the next record left 659 cycles later, over 582
   BENCH FAIL cycle 166040: 45 late records, the model expects 34 and 1 more by their leads
   BENCH FAIL run low_rate: 27 failures

Each late record also gives a line ``late 1, the model expects 0``. The service order and
first record lines count bench cycles, 29 more than vector cycles. ``QUEUE_DROP`` read 0.

To see that the segments reach the holds, we ran ``low_rate`` on a scratch build of the bench
with the printing copy of the RTL that bench_give_back and probe_parking used. In cycles from
W, converted from simulation time to within a cycle, it printed the stashes of carriers 0 and 1
at 214 and 288 in both segments, then holds of stage 3 by carriers 2 to 6 from 360 to 1,681 at
3.5 Msym/s and by carriers 2 to 4 from 358 to 1,150 at 2.8 Msym/s, each about 263 cycles long
with about 175 cycles of waiting with both places taken, and the restart of carrier 0 in the
cycle after the last hold. This is the probe's sequence, 2 to 3 cycles later at 3.5 Msym/s.
A scratch copy of the generator with the patterns left out passes ``low_rate`` on the same
build.


On the mend
-----------

The mend comes as two RTL commits, bcc4566 (stage 3 parks its bursts in their queue entries)
and 9992ff8 on top of it (parked carriers restart in turn). We merged 9992ff8 into b0efb3e in
a scratch worktree, without committing, and ran ``signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage,mutants -j 3 --out /var/cache/tb13/so_merge1``. It gave SIGNOFF
PARTIAL with ``design``, ``bench`` (16 of 16), ``coverage`` and ``mutants`` passed and
``lock`` not applicable.

.. list-table:: Record exits against their deadlines, vector cycles
   :header-rows: 1
   :widths: 10 14 22 18 18 18

   * - Carrier
     - Deadline
     - 665c6a6 without the patterns (scratch)
     - 665c6a6
     - 9992ff8
     - lead on 9992ff8
   * - 3.5 Msym/s
     -
     -
     -
     -
     -
   * - 0
     - 119,273
     - 117,905
     - 119,386 (late)
     - 118,526
     - 811
   * - 1
     - 119,276
     - 117,979
     - 119,532 (late)
     - 118,673
     - 667
   * - 2
     - 119,279
     - 118,052
     - 118,253
     - 118,599
     - 744
   * - 3
     - 119,283
     - 118,124
     - 118,516
     - 118,150
     - 1,197
   * - 4
     - 119,286
     - 118,199
     - 118,782
     - 118,225
     - 1,125
   * - 5
     - 119,289
     - 118,273
     - 119,047
     - 118,299
     - 1,054
   * - 6
     - 119,292
     - 118,346
     - 119,311 (late)
     - 118,372
     - 984
   * - 7
     - 119,295
     - 118,418
     - 119,458 (late)
     - 118,444
     - 915
   * - 2.8 Msym/s
     -
     -
     -
     -
     -
   * - 0
     - 139,230
     - 138,387
     - 139,335 (late)
     - 139,081
     - 213
   * - 1
     - 139,233
     - 138,461
     - 139,628 (late)
     - 139,155
     - 142
   * - 2
     - 139,236
     - 138,534
     - 138,731
     - 138,995
     - 305
   * - 3
     - 139,239
     - 138,606
     - 138,994
     - 138,628
     - 675
   * - 4
     - 139,242
     - 138,681
     - 139,260 (late)
     - 138,703
     - 603
   * - 5
     - 139,245
     - 138,755
     - 139,409 (late)
     - 138,777
     - 532
   * - 6
     - 139,248
     - 138,828
     - 139,482 (late)
     - 138,850
     - 462
   * - 7
     - 139,251
     - 138,900
     - 139,554 (late)
     - 138,922
     - 393

The lead is the deadline less the exit plus 64. On 9992ff8 the first record after carrier 0's
window end leaves 558 and 556 cycles later, under the bound of 582, and the service order
check passes over 54 pairs in ``low_rate`` whose older burst's ring was shut (40 on 665c6a6).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 665c6a6, so_old
     - 9992ff8 merged, so_merge1
   * - bench
     - 15 of 16, ``low_rate`` 27 failures
     - 16 of 16
   * - coverage, lines
     - not run
     - 98.976% (2,514 of 2,540)
   * - coverage, branches
     - not run
     - 97.962% (1,346 of 1,374)
   * - mutants, all modules
     - not run
     - 27 of 30 (2 proved equivalent), survivors 2, 15, 17
   * - mutants, control
     - not run
     - 17 of 20 (1 set aside), survivors 90, 103, 110
   * - workload figures
     - burst 79, lead 940, delay 3,840, latency 2,402 cycles
     - the same

``est_derot`` and ``est_queue`` of the merged RTL have no uncovered line or branch. The list of
uncovered lines and branches is the same as that of a sign-off run of 9992ff8 with the vectors
of main, so on that RTL the segments reach no line or branch that the other runs miss. They
test the deadline, not new code. The survivors are those that bench_give_back argued on
665c6a6.


Bench time
----------

The runs of ``--only design,bench -j 3``, started one after the other on a machine with a
load of 12 to 13, took 37.4 s on main (d2398c4) and 37.3 s on b0efb3e, with ``low_rate`` at
6.3 s and 7.8 s and ``corners`` at 21.0 s and 18.3 s. So the segments add 1 to 1.5 s to
``low_rate``, and ``corners`` alone moves by more than that from one run to the next. With
the same binary, three alternating runs of ``low_rate`` took 5.6 to 6.3 s with main's vectors
and 6.6 to 8.4 s with the new ones. so_old reported 40.6 s and so_merge1 57 s, both on the same
busy machine (``corners`` took 23.6 s and 37.0 s in them). Added to the 34 s of
`bench_run_hold <bench_run_hold.rst>`_, the segments should keep a quiet machine near 36 s,
but a busy one passes 40 s.


Not run or not shown
--------------------

* The holds rest on the stage timing of 665c6a6. The spells of carriers 0 and 1 outlast the
  cycle after each hold's last word by 3 to 12 cycles, so a small change of latency in any
  stage can let a parked burst restart early. The bench cannot see the parking places, and on
  another RTL a pass shows only that these streams keep their deadlines.
* The committed segments use seeds 132 and 133. Scratch copies of the generator with seeds 140
  and 141, 142 and 143, and 144 and 145 gave the same ten late records on 665c6a6 (on the
  printing build, 27 failures each, up to 2 cycles earlier at 3.5 Msym/s) and passed on the
  merged build, at least 78 cycles inside the deadline and 26 inside the first record bound.
  Other draws were not tried.
* The printing copy ran on 665c6a6 only. On 9992ff8 we did not look at how stage 3 served the
  segments, only at the records, the bounds and ``QUEUE_DROP``.
* The merge ran with the RTL of 9992ff8. A later RTL commit is not covered by this run.
* Gate-level runs, the rest of sign-off and the layout flow did not run. ``lock`` had no
  locked files to compare from the worktree and reported N/A in both runs.
* No stream that drops a request was built, so survivors 90 and 110 stay as bench_give_back
  left them.
