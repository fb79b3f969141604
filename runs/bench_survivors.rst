Bench: mutant survivors of the function checks
==============================================

The sign-off command's mutants check passed in signoff_2 with 26 of 30 mutants caught over
all modules and 15 of 20 in control logic. Nine mutants survived every bench run. We worked
out for each one what it changes at the ports, using a scratch copy of the RTL outside the
repository in which every survivor could be switched on by a plusarg, and compared the
outputs of both versions cycle by cycle.

Two survivors broke behaviour that the specification states and the bench did not check,
and each got a new check:

* Survivor 99 (``est_queue``, the best-time update of the queue's sweep inverted) serves
  waiting bursts in a scrambled order. Every record still matched the model, because the
  bench matched records per carrier only. The vector runs now check that no record leaves
  before the record of an older burst of another carrier that was already waiting, with the
  wait and latency bounds given in the verification chapter. With the mutant, ``workload``,
  ``low_rate``, ``enable``, ``bursts`` and ``corners`` fail::

     BENCH FAIL cycle 21605: carrier 0 record (marked cycle 7349) left at 10125, before the record of carrier 2 (marked cycle 7347, window end 9442)

* Survivor 95 (``regs``, bit 2 of ``late_count`` inverted at the adder) counts 0, 5, 2, 7, 4,
  1, 6, 3, 8, 13, 10, and so lands on the right total after ten late records, which is
  exactly what ``corners`` has. The generator now adds a ``LATE_COUNT`` read wherever no late
  record can leave during the access, which gives reads of 1 and 9 in ``corners``::

     BENCH FAIL cycle 9010: host read 1 of 038 at vector cycle 8980 gave 00000005, expected 00000001 under mask 0000ffff

Two more needed a faulty macro, which the bench had no way to plant while the macros used the
kit's model. The macros now use the bench's own models around the kit's cores, and the
``mbist`` run's ``+stuck_bit`` option plants a stuck cell in ring 5 and then in record bank 1,
each for a BIST run of its own that must raise ``mbist_fail`` (verification chapter, Memory
BIST faults). Both are caught by ``test=mbist,stuck_bit``:

* Survivor 12 (``mbist``, ``op_write`` stuck at 1 in ``!op_write``, which holds ``bist_ren``
  low) stops every March read, so neither stuck cell is found::

     BENCH FAIL cycle 29681: mbist_fail 0 after a run over a stuck cell
     BENCH FAIL cycle 36417: mbist_fail 0 after a run over a stuck cell

* Survivor 29 (``u_rec_mem1``, ``A_BIST_WEN`` stuck at 1) turns every read of bank 1 into a
  write with write-through, which returns the written word and never the stuck cell. The ring
  run still passes, and the bank run fails::

     BENCH FAIL cycle 36417: mbist_fail 0 after a run over a stuck cell

Note that 29 is caught only because the stuck cell is in bank 1, the bank that the mutant
touches, and because the bench's model returns the written word on a write-through read, as
the kit's core does. A model that showed the stuck bit on a write-through read too would let
the mutant pass.

Five more survived every bench run. For each, the record has to give either a directed run
that catches it or an argument, written out in full, that it is equivalent at every port
under every use that the specification allows. 94 is now caught by a bound on the first
record after an empty spell, 0 by a walker lap in ``corners``, and 102 and 108 are argued
equivalent in full. 17 was caught by a directed estimator backlog in ``irregular`` until the
RTL change of commit 54a8011 made its state unreachable, and is now argued equivalent in full
too. The table gives the
state of each, and the paragraphs after it the reasoning.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Mutant
     - State of the record
   * - 0
     - ``ring_wr``, ``stale[c]`` stuck at 0 in the anchor decision
     - Caught by ``corners``, with the walker lap of the verification chapter. Not
       equivalent: after a lap the walker stays lost, and a record is late. While
       ``corners`` fails on the design at its lost walker segment, the catch shows only in
       the mutant's own lines.
   * - 17
     - ``est_fft``, second result slot not written when a result and a take meet with two
       results waiting
     - Equivalent from commit 54a8011 on, argued in full below. On 562c8f4 it was caught by
       ``irregular``, whose estimator backlog gave a take and a peak in one cycle with two
       results waiting, and the same backlog in ``corners`` showed that the design lost
       the order of two records there.
   * - 94
     - ``est_fetch``, ``pending`` never reset
     - Caught by ``workload`` and ``low_rate``, with the first-exit bound of the
       verification chapter.
   * - 102
     - ``u_ring7.u_reader_a``, ``left[6]`` stuck at 0 in ``left - 1``
     - Equivalent, argued in full below. The draw on RTL 81db7d1 numbers it 103.
   * - 108
     - ``est_fft``, ``tag1`` written on every tag push
     - Equivalent, argued in full below.

Survivor 102 (ring reader, ``left``). ``left`` is loaded with 0 by ``rst_n`` and by
``clear``, and with 64 by ``command``. Otherwise it only counts down on ``grant``, and the
ring wrapper grants port A to the reader only while the reader asserts ``want``, which needs
``left != 0``, so ``left`` never counts below 0. The only value with bit 6 set is the loaded
64. With that bit read as 0, the first grant gives 0 - 1 = 127, whose bit 6 is read as 0
again, so the next gives 62, and the count then runs 61, 60 and on to 0. That is 64 grants
from 64 to 0 in both versions, and every value between is nonzero in both. ``left`` leaves
the reader only through ``want`` (``left != 0``), so ``want``, the read addresses and the
grants are the same in every cycle, whatever the inputs. The mutant is equivalent.

Survivor 94 (stage 1, ``pending`` without reset). ``pending`` is read only by ``flush``
(stage 1 idle, no request at the head, room in the FFT), and every frame end writes it, to
1 after a burst and to 0 after a flush. It therefore differs from the design only between
reset and the first frame end. The sign-off mutant runs start every flop at 1, so ``pending``
leaves reset high, and stage 1 runs a 64-step flush frame when ``clk_est`` first opens. That
opening comes with the first request, so the flush stands in front of the first burst. We
reran the mutant's bench, built by the mutants check, with and without
``+signoff_mutant=94``, and compared the printed lines. ``workload`` changes::

   FIGURE burst_cycles 97            ->  95
   FIGURE record_lead_cycles 803     ->  742
   FIGURE record_latency_cycles 2444 ->  2500

so the first round of records leaves about 60 cycles later, with a smaller lead. ``resets``
and ``bursts`` change their counts of checked samples or of ring MEN cycles, and
``irregular`` prints the same lines. Every run still passes, because the vectors leave the
lead out of the record compare and the bench checks the lead only against the east stream,
where a later record still finds its sample. The earlier statement that a scratch run gave
identical ports did not hold for this start.

The documents do bound the delay. Stage 1 sends a flush frame only while the FFT still holds
an unfinished burst (estimator chapter, Stage 1), and after ``rst_n`` it holds none. A
request is in the queue at most 14 cycles after its window's last sample (specification,
Estimator), the bench allows two sweeps on top (32 cycles in all), and the record leaves
within the 360-cycle latency budget of its stage 1 start. The same holds for a window that
ends after every earlier record has left, because a burst's result leaves the FFT only behind
the next frame, so the flush is over before that record. The vector runs now check that some
record leaves within 392 cycles of every such window end. The design's longest is 357 cycles
(``bursts``), and the mutant, run as the mutants check builds it with
``+verilator+rand+reset+1`` and ``+signoff_mutant=94``, fails two runs::

   workload   BENCH FAIL cycle 21605: carrier 6 window ended at 4160 with the estimator empty, and the next record left 406 cycles later, over 392
   low_rate   BENCH FAIL cycle 19370: carrier 2 window ended at 5098 with the estimator empty, and the next record left 394 cycles later, over 392

The margin in ``low_rate`` is 2 cycles, so ``workload`` (14 cycles) carries the catch. A
mutant that delayed the first record by less than about 35 cycles would still pass, since
the bound is a budget and not an exact latency.

Survivor 0 (``ring_wr``, ``stale``). A sample is an anchor anyway after a gap of 4,096
cycles or more, and after two period boundaries since the last anchor. The flag alone decides
a gap of exactly 4,095 cycles whose silence scan falls in the cycle before the sample's
encoding, and only while fewer than two boundaries have passed since the last anchor. The
mutant then writes a delta extension of the full gap instead of an anchor. The replay gives
the sample the same time either way, so the east port does not see it.

The walker does. It gains its time from the deltas as long as it knows it, and takes the
time of an anchor otherwise. It loses its count when the writes get more than 480 samples
ahead, which needs port A busy with writes and port B busy with the replay for hundreds of
cycles, that is two runs of one carrier in consecutive cycles about 3,840 cycles apart. The
west rules allow that. If the last anchor lies in the first run, the silence after the second
run ends inside the same refresh period, and only the flag makes the sample after it an
anchor. Without the flag every mark until the next refresh anchor is taken as unknown, and
the queue sets the late bit. The extension store, which the earlier argument left open,
plays no part.

The segment of ``corners`` ahead of its estimator backlog builds this on carrier 2
(verification chapter, Walker lap).
Every 3,840-cycle window of carrier 2 holds 468 samples at most, as many as the run's
3.5 Msym/s traffic, and the generator checks the port rule. The design passes, with the walker
487 samples behind at most, and it takes the anchor's time before it reaches the marked
sample. The mutant, run as the mutants check builds it with ``+verilator+rand+reset+1`` and
``+signoff_mutant=0``, fails ``corners``, and so did a scratch copy of ``ring_wr`` with the
flag's term tied to 0. The same build without ``+signoff_mutant`` passes::

   BENCH FAIL cycle 49640: host read 6 of 038 at vector cycle 49610 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 53377: carrier 2 record 3: lead 0 late 1, measured lead 1431
   BENCH FAIL cycle 53377: carrier 2 record 3: late 1, the model expects 0
   BENCH FAIL cycle 53393: 11 late records, the model expects 10

The catch is narrow. The lap has 7 samples of margin over the ring, and the layout rests on
the RTL's time base and the scan's phase, which the generator takes as measured values. A
moved phase fails the design's own record, but a pipeline change that shortens the lap only
lets the mutant pass again, and the mutants check is then the place where that shows.

Building the segment showed three weaknesses of the design under streams that keep the
west rules. None of them was made a bench run with the lap, because each one fails the bench
on the design and stops the mutants check, and none is fixed, since the RTL was left as it
is. All three are now directed segments of ``corners`` after its estimator backlog
(bench_hazards), which the design fails, and ``enable`` reaches the late launch of the first
one as well (survivor 17 below).

* A refresh anchor needs an extension entry without a silence. When its previous sample
  came less than 5 cycles earlier, the replay reads its extension word too late and
  launches it late (``ring_replay``, ``sample launched late``). When a sample with an
  extension entry precedes it with no free port A cycle between them, the first word is
  lost (``ring_mem``, ``extension write queue overflow``). The specification's statement
  that a second extension entry of a carrier needs another silence of 128 cycles does not
  hold for refresh anchors. The late launch came from a draft with the refresh anchor
  inside a run of consecutive samples, and the overflow from a draft in which that run
  also began with a sample after a long silence.
* After a lap the design sends late records with a good lead until the next anchor. The
  segment with a silence of 4,090 cycles, which no flag turns into an anchor, fails the
  design with ``carrier 2 record 3: lead 0 late 1, measured lead 1426``. The interface
  chapter counts a record as late only for a lead below 64 or an overwritten window.

Survivor 17 (``est_fft``, second result slot). The mutant inverts bit 1 of the constant in
``result_count == 2'd2`` on the take side of ``result1``'s write. A peak that meets a take
with two results waiting then leaves ``result1`` holding the result that moves into
``result0``, so the next take returns that result a second time and the new one is lost.

The state needs ``result_count`` at 2, a take by stage 3 and a peak in one cycle. Call the
waiting results A and B and the new one C. C leaves the FFT only behind the next frame D, 22
cycles after D's 63rd step, so D started after C's last step, and A and B were still waiting
then. ``held`` counted both, so it read 2 rather than 3 only in the cycle of C's tag push,
which it counts from the cycle after. The state is therefore reachable only through the
hazard that this record pointed at before without a run: stage 1 starting a frame in the
cycle of the previous frame's tag push, before ``held`` counts that frame. If D is a burst, its
own tag push comes before C's peak and ``held`` wraps from 3 to 0, so a clean case needs D to
be a flush frame, which stage 1 sends when the queue offers nothing. Once ``held`` counts a
frame in the cycle of its push, the state cannot occur and the mutant becomes equivalent,
as argued below for commit 54a8011.

The estimator backlog at the end of ``irregular`` (verification chapter, Estimator backlog)
builds that sequence. Carrier 0 sends 190 samples in consecutive cycles, 465 in any 3,840
cycles against the rule's 480, and about 3,600 cycles later five windows end in the order
1, 0, 2, 3, 4 while their rings are quiet. Stage 3 reads carrier 0's window while the
cluster's replay holds port B, and stage 1 runs three bursts ahead. We found the place of the
cluster by probing ``result_count`` in a scratch copy of the RTL, which gave, in vector
cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event in ``est_fft``
   * - 38,707
     - Stage 3 takes carrier 0's result and starts reading its window.
   * - 38,775
     - Carrier 2's result (A) leaves the FFT, one waiting.
   * - 38,826
     - Carrier 4's tag (C) is pushed with ``held`` at 2, and stage 1 starts a flush frame in
       the same cycle, because the queue is empty.
   * - 38,850
     - Carrier 3's result (B) leaves the FFT, two waiting.
   * - 38,891
     - The flush frame's tag is pushed, ``held`` at 3.
   * - 38,915
     - C leaves the FFT, and stage 3 finishes carrier 0's window and takes A in the same
       cycle.

The design passes the run. The mutant, built as the mutants check builds it and run with
``+verilator+rand+reset+1``, fails it::

   BENCH FAIL cycle 42580: carrier 3 sent 6 records, expected 5
   BENCH FAIL cycle 42580: carrier 4 sent 3 records, expected 4

The state is a single cycle. With the cluster one cycle earlier, stage 3 takes A before C
arrives and the mutant passes. With it one cycle later, C finds both slots full. The bench
cannot see the count, so a change of the estimator's timing can move the segment off the
state without a failure, and the cluster's place must then be found again with the probe.

The cluster one cycle later is a miss of the design, and ``corners`` now has the same
backlog, with the cluster 33 cycles later than its take needs. The segment comes after the
walker lap, once the lap's record has left, which puts it five periods of ``now`` (20,480
cycles) later than it was without the lap. We probed it again in the merged vectors, moving
only the cluster. Its first sample is placed from the middle of a period of ``now``, at 1
cycle after it in ``irregular``. Every event keeps its cycle relative to the segment, and the
take still meets the fifth result with the cluster at 3 cycles before the middle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cluster from the middle
     - ``corners`` on the RTL
   * - -4 cycles
     - Stage 3 takes A at 55,294, a cycle before C arrives. Passes.
   * - -3 cycles
     - Take and fifth result in one cycle (55,295) with two waiting. Passes.
   * - -2 cycles
     - C finds both slots full, and A is taken in the next cycle. Fails on the record
       order.
   * - +30 cycles (committed)
     - C finds both slots full, and A is taken 33 cycles later. Fails on the record order.

In the committed run carrier 4's tag is pushed at vector cycle 55,204 with ``held`` at 2, and
stage 1 starts the flush frame in that cycle. C leaves the FFT at 55,295 with A and B
waiting and no take, so neither slot takes it and the count goes to 3. At 55,328 stage 3
takes A, and with the count at 3 ``result0`` loads the peak's output, which still holds C.
C is then taken at 55,401, before B at 55,476, and the run fails::

   BENCH FAIL cycle 58964: carrier 4 record (marked cycle 52925) left at 55543, before the record of carrier 3 (marked cycle 52874, window end 54969)

It was the run's only failure on the merge of the backlog, so the walker lap ahead of it
passes on the design. The hazard segments that now follow the backlog add ten lines of their
own and none on the lap (bench_hazards).

The record fields are right, but the order breaks the interface chapter (Record port), and
the estimator chapter's claim (Stage 2: FFT and peak) that the result of the frame in flight
always finds a free entry does not hold. A later take could also meet a newer peak and lose a
result outright. Commit 54a8011 fixes it in the RTL with a ``room`` that counts the burst
whose tag is pushed in the same cycle (run record "RTL fix 1: FFT result room and refresh
anchors in dense traffic").

While placing the cluster we met another miss. Our first placements put it across a period
boundary of ``now`` at which carrier 0 was due a refresh anchor. With a sample every 100
cycles before the cluster, ring 0's replay launched samples late 125 times and 311 of carrier
0's samples never left east. After a silence of 1,500 cycles instead, the first cluster
sample's extension entry was still waiting for a free port A cycle when the anchor's came,
which trips the ring's extension write assertion. The replay then sent carrier 0's samples at
wrong times, with east chain collisions in rings 1 to 3, 470 samples missing and 178
unexpected. ``enable`` now ends with such a cluster on carrier 1 (verification chapter,
Estimator backlog) and fails with ``sample launched late`` in ring 1's replay and 132 samples
missing east. The same cluster on the first boundary after the anchor, or in mid-period,
passes. The specification's statements that the read-ahead covers a carrier due in
consecutive cycles and that one extension holding register is enough both fail for a refresh
anchor inside a dense cluster. It is the late launch that the walker lap's drafts met
(survivor 0 above), with a previous sample one cycle before the anchor. From commit 54a8011
on, a refresh anchor waits for a sample at least 5 cycles after the one before, and
``enable`` passes (same run record).

Survivor 17 on the RTL of commit 54a8011. The mutant writes ``result1`` differently from the
design only in a cycle with ``peak_done`` and ``out_take`` together, with ``result_count`` at
2 (the design writes, the mutant does not) or at 0 (the mutant writes, the design does not).
Stage 3 takes only while ``out_valid`` is high, that is while ``result_count`` is not 0, so the
second case never occurs. For the first we show that ``result_count`` is at most 1 in every
cycle with ``peak_done``.

Count in each cycle R, the value of ``result_count``, H, the value of ``held``, and F, the
bursts whose tag has been pushed in an earlier cycle and whose ``peak_done`` has not come yet.
The tag push of a burst adds one to H and to F, its ``peak_done`` moves one from F to R, and
a take removes one from H and from R. An ``rst_n`` clears all three, together with stage 1,
the tags and the FFT's positions, so H = R + F holds in every cycle. ``peak_done`` comes once
for each burst, in frame order, and never for a flush frame.

Let C be the burst whose ``peak_done`` comes in cycle p. C's frame ends at the 63rd step of
the next frame D, so stage 1 started D in a cycle d before p. Stage 1 is idle only from the
cycle of C's tag push on, so that push came in d or earlier. Stage 1 starts a frame only with
``room``, which now reads H + 1 <= 2 when a burst's tag is pushed in that cycle and H <= 2
otherwise. Counting a push in d as already done, R(d) + F(d) <= 2, and C is one of the F(d)
bursts. From d to p, R rises only with the ``peak_done`` of bursts ahead of C, which are
among the other F(d) - 1, since every burst pushed after d is behind C. So R(p) <= R(d) +
F(d) - 1 <= 1, whatever the takes do in between.

The count also stays inside its two bits. H rises only at a burst's tag push, the frame of
that burst started with H at most 2 (a push in that cycle included), and no other push comes
between the start of a frame and its own push, so H never passes 3. R rises only at a
``peak_done``, where it is at most 1, so it never passes 2. The identity and both bounds
carry each other from one cycle to the next, so they hold together from reset on. Nothing in
the argument depends on what the queue offers or on whether a frame is a burst or a flush,
and it restarts with every ``rst_n``. The mutant therefore writes ``result1`` in exactly the cycles in which the
design does, and is equivalent. A scratch copy of the RTL with a probe on ``peak_done`` at a
count of 2 saw none in the twelve bench runs, while on 562c8f4 it saw the take in
``irregular`` and the full slots in ``corners``. The mutants check does not prove it within
its time limit and keeps 17 as a survivor.

Survivor 108 (``est_fft``, ``tag1``). ``tag1`` is read only at a frame end with two tags
held, where it moves into ``tag0``. Take the last tag push strictly before such a read (a
push in the read's own cycle writes ``tag1`` in both versions, and the read takes the old
value). No push comes between it and the read, so the count after the push is at least 2.
A push without a frame end writes ``tag1`` in the design when it raises the count from 1 to
2, and a push with a frame end when the count stays at 2. Unless the count can reach 3,
those are the only pushes that leave it at 2, so both versions hold the same ``tag1`` at
every read, and the mutant's extra writes never reach a port.

The count never reaches 3. Number the frames from the empty one held after reset (frame 0),
so that the count is the frames pushed, plus one, less the frames ended. Every stage 1 step
(a returning word in RECEIVE, or a cycle of FLUSH) drives ``est_angle``, which gives its
output 6 cycles later, and ``est_unit`` one cycle after that, so each step is an FFT input 7
cycles later, in order. Stage 1 counts 64 steps per frame and the FFT's ``in_pos`` counts its
inputs from the same reset, so input position 62 is the 63rd step of a frame. After the six
stages the position is ``in_pos`` - 63, and ``frame_end`` is ``pos2`` = 63 at the peak, that
is the output of input position 62. Along the chain there are 13 registers (six stages, 2 in
each ``est_fft_w8``, 3 in ``est_fft_twiddle``) and 2 in the peak, so frame k ends exactly 22
cycles after step 63 of frame k + 1, at cycle s + 22.

The tag of frame k + 2 is pushed one cycle after its 64th step. Step 64 of frame k + 1 comes
at cycle s + 1 at the earliest, stage 1 is IDLE in the cycle after it and can start or flush
there, and the new frame steps from the cycle after that, at most once per cycle (a FLUSH
in every cycle, a RECEIVE with each word). So the push of frame k + 2 comes at s + 67 or
later, 45 cycles after frame k has ended. When frame k + 2 is pushed, frames 0 to k have therefore
ended and frames 1 to k + 2 have been pushed, a count of (k + 2) + 1 - (k + 1) = 2, and
between pushes the count only falls. A frame that is never followed never ends and only
keeps the count lower. An ``rst_n`` clears the count, ``in_pos``, stage 1's state and every
valid register together, and the argument starts again. The mutant is equivalent.

Figures of the function checks, before from signoff_2, then after the checks for 95 and 99
from ``signoff run signoff/sukkur_bde.toml --only bench,coverage,mutants -j 4``, and last
with the stuck cells from ``signoff run signoff/sukkur_bde.toml --only
design,bench,coverage,mutants -j 3``. The last column is the bench with the bank state at a
BIST start (``signoff run signoff/sukkur_bde.toml --only design,bench,coverage,mutants,faults
-j 2``), whose ``mbist`` run starts its first BIST with bank 1 written and closed, stores 16
records in the reopened bank 0 and meets a frame boundary at its last start. Each run passed
all its checks. Survivors 95 and 99 are caught by ``corners`` and ``low_rate``, 12 and 29 by
``mbist``, and the same five survive in every column after the first:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - 95 and 99
     - stuck cells
     - BIST start
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30 (2 proved equivalent, 1 set aside)
     - 28 of 30 (2 proved equivalent)
     - 28 of 30 (2 proved equivalent)
   * - mutants caught, control logic
     - 15 of 20
     - 17 of 20 (1 proved equivalent, 1 set aside)
     - 17 of 20 (1 proved equivalent, 1 set aside)
     - 17 of 20 (1 proved equivalent, 1 set aside)
   * - bench runs
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - coverage
     - 98.78% lines, 97.23% branches
     - 98.78% lines, 97.23% branches
     - 98.79% lines, 97.25% branches
     - 98.79% lines, 97.42% branches
   * - simulated length of the twelve runs
     - unchanged
     - unchanged
     - ``mbist`` 13,475 cycles longer (36,588)
     - ``mbist`` about 10,000 cycles longer (about 46,600)
   * - CPU time of the twelve runs
     - 9.6 s
     - 8.4 s
     - 8.0 s
     - 7.5 s

The CPU times were taken on a shared, loaded machine, and their differences are noise. The
new reads fall inside the existing ``corners`` run, and the order check costs one pass over
pairs of records at the end of each vector run. The two BIST runs over stuck cells add about
6,700 cycles each to ``mbist``.

The checks for 95 and 99 were not run through gatesim. With the stuck cells, ``signoff run
signoff/sukkur_bde.toml --only gatesim -j 3`` passed 24 of 24 items on the synthesized netlist
and the final database of eco_5 (every run on both netlists, from three random starts and from
all ones), and ``--only faults`` and ``--only macros`` passed too. The rest of sign-off was not
run.

The bank-state column ran in ``build/signoff/function``, with ``faults`` passing 2 of 2. It
was not run through gatesim.

With the first-exit bound, ``signoff run signoff/sukkur_bde.toml --only
design,bench,coverage,mutants,faults -j 2`` in ``build/signoff/function`` passed all five
checks. Design gave 14 of 14 items, bench 16 of 16, coverage 3 of 3, faults 2 of 2, and
mutants 28 of 30 over all modules (2 proved equivalent) and 18 of 20 in control logic (1
proved equivalent, 1 set aside). The check caught 94 on ``low_rate``, the first run it
tried that fails. Survivors 0, 17, 102 and 108 remain. The workload figures are unchanged
(``burst_cycles`` 97, ``record_lead_cycles`` 803, ``record_latency_cycles`` 2444). The
coverage percentages were not copied out of this run, and gatesim was not run with the new
check.

On the walker lap's own branch, without the estimator backlog, ``signoff run
signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3`` in ``build/signoff/fn0``
passed. Lock was not applicable in that checkout, design gave 14 of 14 items, bench 16 of 16
and coverage 3 of 3. A separate ``--only mutants -j 3`` in ``build/signoff/mut0`` passed 2 of
2 and caught survivor 0 on ``corners``:

.. list-table::
   :header-rows: 1

   * - figure
     - first-exit bound
     - walker lap
   * - mutants caught, all modules
     - 28 of 30 (2 proved equivalent)
     - 29 of 30 (2 proved equivalent)
   * - mutants caught, control logic
     - 18 of 20 (1 proved equivalent, 1 set aside)
     - 18 of 20 (1 proved equivalent, 1 set aside)
   * - coverage
     - not copied out
     - 98.79% lines (2,288 of 2,316), 97.50% branches (1,209 of 1,240)
   * - ``corners`` length
     - 31,908 cycles
     - 53,348 cycles
   * - RTL simulation of the twelve runs
     - not copied out
     - 9.6 s

The workload figures are unchanged (``burst_cycles`` 97, ``record_lead_cycles`` 803,
``delay_cycles`` 3840, ``record_latency_cycles`` 2444). Survivors 17, 102 and 108 remained
on that branch. Gatesim was not run with the longer ``corners``, which adds about two thirds
to that run's length on both netlists.

On the estimator backlog's own branch, without the walker lap, ``signoff run
signoff/sukkur_bde.toml --only mutants -j 3`` on the vectors of commit 67a399a
(``irregular`` with its backlog, ``enable`` and ``corners`` as before) passed in
``build/signoff/mut17_irregular``, 645 s. It caught 29 of 30 mutants over all modules and 18
of 20 in control logic (1 proved equivalent, 1 set aside), with 17 caught on ``irregular``.
Survivors 0, 102 and 108 remained there.

On that branch's later commits, with the failing segments of ``enable`` and ``corners``,
``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3`` in
``build/signoff/fn17`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - not applicable, no locked copy to compare
   * - design
     - 14 of 14 items
   * - bench
     - 14 of 16 items. ``enable`` fails on ring 1's ``sample launched late`` and ``corners``
       on the record order, the other ten runs pass
   * - coverage
     - error, since a run does not pass
   * - workload figures
     - unchanged: ``burst_cycles`` 97, ``record_lead_cycles`` 803, ``delay_cycles`` 3,840,
       ``record_latency_cycles`` 2,444
   * - CPU time of the twelve runs
     - 6.97 s

``signoff run signoff/sukkur_bde.toml --only mutants -j 3`` on the same commits, in
``build/signoff/mut17``, stops before it draws a mutant, because ``enable`` does not pass
without one. On the RTL as Yosys reads it, without the assertions, the run fails on the east
stream instead::

   BENCH FAIL cycle 40782: carrier 1 I fcd Q 034 slot 0 of west cycle 36877 never appeared east

so the anchor miss reaches the port and is not an artefact of the assertion. Gatesim was not
run with the new segments.

With both branches merged (commit 96ee235), ``signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage -j 3`` in ``build/signoff/integ_fn`` gave SIGNOFF PARTIAL with
bench and coverage open on their pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - not applicable, no locked copy to compare
   * - design
     - 14 of 14 items
   * - bench
     - 14 of 16 items. ``enable`` fails on ring 1's ``sample launched late`` and ``corners``
       on the record order at its backlog, the other ten runs pass
   * - coverage
     - error, since ``enable`` does not pass
   * - workload figures
     - unchanged: ``burst_cycles`` 97, ``record_lead_cycles`` 803, ``delay_cycles`` 3,840,
       ``record_latency_cycles`` 2,444
   * - ``corners`` length
     - 58,935 cycles
   * - RTL simulation of the twelve runs
     - 8.99 s

``corners`` fails only on the backlog's line, so its walker lap passes on the design::

   BENCH FAIL cycle 58964: carrier 4 record (marked cycle 52925) left at 55543, before the record of carrier 3 (marked cycle 52874, window end 54969)

The mutants check cannot run on these vectors. To see what it would give once the two misses
are fixed, we ran it on a scratch copy of the same commit whose generator leaves out the
backlog of ``corners`` and the anchor cluster of ``enable``, so that those two runs are the
ones of the walker lap and ``irregular`` is the merged one. None of it was committed.
``signoff run signoff/sukkur_bde.toml --only design,bench,coverage,mutants -j 3`` in
``build/signoff/nofail_scratch`` passed every bench run and both bars of coverage and
mutants. Its verdict was FAIL only because the copy kept the pending rows of the two misses,
and nothing failed under them there:

.. list-table::
   :header-rows: 1

   * - figure
     - scratch copy without the failing segments
   * - bench runs
     - 12 of 12
   * - coverage
     - 98.88% lines (2,290 of 2,316), 97.66% branches (1,211 of 1,240)
   * - mutants caught, all modules
     - 30 of 30 (2 proved equivalent), 0 caught on ``corners`` and 17 on ``irregular``
   * - mutants caught, control logic
     - 18 of 20 (1 proved equivalent, 1 set aside), survivors 102 and 108
   * - mutants check
     - 676 s

We then ran that check's own build (``mutants/bench0``, with ``+verilator+rand+reset+1``)
on the committed vectors. With ``+signoff_mutant=0``, ``corners`` fails on the lap's lines as
well as on the backlog's::

   BENCH FAIL cycle 56868: host read 6 of 038 at vector cycle 56838 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 58964: carrier 2 record 3: lead 0 late 1, measured lead 1431
   BENCH FAIL cycle 58964: carrier 2 record 3: late 1, the model expects 0
   BENCH FAIL cycle 58964: carrier 4 record (marked cycle 52925) left at 55543, before the record of carrier 3 (marked cycle 52874, window end 54969)
   BENCH FAIL cycle 58982: 11 late records, the model expects 10

and without a mutant only on the backlog's line. With ``+signoff_mutant=17``, ``irregular``
fails as before, and passes without a mutant::

   BENCH FAIL cycle 42580: carrier 3 sent 6 records, expected 5
   BENCH FAIL cycle 42580: carrier 4 sent 3 records, expected 4

Without a mutant, ``enable`` on the same build loses 132 of carrier 1's samples (1,749 of
1,881 left east), starting with the sample of west cycle 36877. Until the two misses are
fixed, the catches of 0 and 17 on the committed vectors rest on these lines and not on a
verdict of the mutants check. Gatesim was not run with the merged vectors.

With the hazard segments merged after the backlog (commit e38363d), ``corners`` holds the
walker lap, the backlog at the cycles probed above and the three segments of bench_hazards,
4,096 cycles later than on their own branch. A scratch copy of the RTL with the probe in
``est_fft`` gave the same events up to the backlog's last record in the same cycles, the fifth
result at 55,295 finding both slots full. ``signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage -j 3 --out build/signoff/integ2_fn`` gave SIGNOFF PARTIAL with bench
and coverage open on their pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - not applicable, no locked copy to compare
   * - design
     - 14 of 14 items
   * - bench
     - 14 of 16 items. ``enable`` stops on ring 1's ``sample launched late`` at 354,079 ns,
       and ``test=corners,verilator+error+limit+10000`` fails with 11 bench lines, the other
       ten runs pass
   * - coverage
     - error, since ``enable`` does not pass
   * - workload figures
     - unchanged: ``burst_cycles`` 97, ``record_lead_cycles`` 803, ``delay_cycles`` 3,840,
       ``record_latency_cycles`` 2,444
   * - ``corners`` length
     - 114,480 cycles
   * - RTL simulation of the twelve runs
     - 10.4 s

``signoff run signoff/sukkur_bde.toml --only mutants -j 3 --out build/signoff/integ2_mut``
stops at its clean run on ``enable`` (cycle 40782, as before) and draws no mutant. Its
``mutated.v`` is the same file as in nofail_scratch, so mutants 0 and 17 are the ones of the
table above. In its build (``mutants/bench0``, with ``+verilator+rand+reset+1``) ``corners``
fails without a mutant on the 11 lines of the design. With ``+signoff_mutant=0`` it fails on
three more, the read between the two laps and the first lap's record, and the final read and
late count move from 11 to 12::

   BENCH FAIL cycle 48761: host read 5 of 038 at vector cycle 48731 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 114509: carrier 2 record 3: lead 0 late 1, measured lead 1431
   BENCH FAIL cycle 114509: carrier 2 record 3: late 1, the model expects 0
   BENCH FAIL cycle 110771: host read 7 of 038 at vector cycle 110741 gave 0000000c, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 114527: 12 late records, the model expects 10

With ``+signoff_mutant=17``, ``irregular`` fails on the same two lines as before (cycle 42580,
carriers 3 and 4) and passes without a mutant. The catches of 0 and 17 still rest on these
lines and not on a verdict of the mutants check. Gatesim was not run with the merged vectors.


Survivor 0 after the walker fix
-------------------------------

Commit 89489a4 changes ``ring_walker`` so that a lap under the port rule can no longer make
it lose its count (bench_hazards, Lost walker). The catch of survivor 0 rested on exactly that
loss, so we ran the mutants check's own build again. ``signoff run signoff/sukkur_bde.toml
--only mutants -j 3 --out build/signoff/walker_mut`` stops at its clean run on ``enable``
after 93 s, as before, and draws no mutant. In its build (``mutants/bench0``, with
``+verilator+rand+reset+1``) ``corners`` prints the same 7 lines with ``+signoff_mutant=0`` as
without a mutant (``+signoff_mutant=150``, none of the 150 on), and the other ten runs pass
with the mutant on. ``enable`` fails on its own miss either way. We took mutant 0 to be the flag's
term as in the earlier records, since ``ring_wr`` is unchanged and the draw follows each
expression's own text. The netlist names in ``mutated.v`` do not show the source line, so
this was not checked there.

The mutant is now equivalent at the ports for every stream that keeps the west rules. It
turns one anchor, the sample after a gap of exactly 4,095 cycles, into a sample with a delta
extension of 4,095. The replay gives that sample the same east time either way (see above).
The walker, which keeps its count on such streams, gives it the same time from the delta as
from the anchor, and a backward read over it uses the extension's delta where it used to
start from the anchor. The mutant also moves the next refresh anchor, since the count of
period boundaries starts again only at an anchor, and that changes no time either. Its only
effect left is after a walker loss, which needs a stream that breaks the port rule, such as
the overrun of carrier 5 in ``irregular``: the walker then waits for an anchor, and the mutant
removes one. A catch would need an overrun, a silence of exactly 4,095 cycles placed on the
silence scan's phase, and a burst before the next refresh anchor. We did not build it. The
sign-off command's proof starts from zeros and allows any input, so it is not expected to
prove the mutant equivalent, and it will count as a survivor. On the figures of nofail_scratch
that would give 29 of 30, still above the bar of 26. The mutants check has not run to a
verdict on this commit.


Survivor 103 on RTL 81db7d1
---------------------------

The CI run of commit b3396d9 (RTL 81db7d1) left one survivor in control logic::

   survivor 103 (control): rtl/ring_reader.v:57: u_ring7.u_reader_a.left[6] stuck at 0 in 'left - 7'd1', in the logic of u_ring7.u_reader_a.left (Yosys's $sub, pin A, bit 6 of 7)

This is survivor 102 of the signoff_2 draw, the same instance, bit and operand. The draw
numbers the mutants of each RTL afresh, and 102 is now a caught mutant of ``ring_mem``. Neither ``ring_reader`` nor the port A arbitration in ``ring_mem`` has changed
since the first RTL commit, so the argument for 102 above holds on 81db7d1. No bench run can
catch the mutant, and we give the argument again here as a relation between the two versions,
which is the form that the proof below checks.

Take the design and the mutant from the first assertion of ``rst_n`` on, with the same inputs.
We claim that after every edge all registers of the block are equal in both versions, except
that ``left`` of ``u_ring7.u_reader_a`` may hold 63 in the design where the mutant holds 127.

* ``rst_n`` (asynchronous) and ``clear`` load 0 in both, and ``command`` loads 64 in both.
* ``ring_mem`` grants port A to the reader only as ``free_a && !walk_a && reader_a_want``, and
  ``want`` needs ``left != 0``. A grant never meets ``left`` at 0.
* A grant at 64 gives 63 in the design. The mutant reads its operand as 0 and gives 127.
* A grant with 63 against 127 gives 62 in both, since the mutant reads 127 as 63.
* From 62 down to 1, bit 6 is clear, so a grant gives the same value in both.
* Without a grant, command or clear, ``left`` holds in both.

``left`` reaches the rest of the block only through ``want = (left != 0) && !check``, and 63
and 127 are both nonzero. ``want`` is therefore the same in both versions in every cycle, and
so are the grants, ``next_addr``, ``check``, ``first``, ``stale_start`` and every register and
port downstream. Both versions read exactly 64 words per command. The claim puts no condition
on the reader's inputs, so it holds for any west stream, not only those that keep the port
rule, and for carrier enable and disable, resets in mid-window and memory BIST with the gates
forced open. It needs only that ``rst_n`` has acted once. Before that, ``left`` can hold any
value (the mutants check starts every flop at 1), and no output is defined. The RTL has no
scan chain, since the flow stitches it during placement, so scan shift cannot load ``left`` at
this level either. The mutant is equivalent at every port.

The sign-off command keeps 103 as a survivor because its own proofs end without a result
within their CPU limits (``dprove`` with 20 s and ``pdr`` on the mutant's cone with 29 s). An
induction over the reader needs the bound ``left <= 64``, which holds only from reset, and we
expect that this is what those proofs do not find in time.

To check the claim we ran SymbiYosys on the reader alone, in a scratch folder outside the
repository. The miter held ``rtl/ring_reader.v`` as it stands and a copy with line 57 changed to
``left <= {1'b0, left[5:0]} - 7'd1``, both driven by the same free inputs. It assumed ``rst_n``
low in the first cycle and ``grant`` only while the design's ``want`` is high, and it asserted,
after that reset, equal ``want`` in every cycle, equal ``addr`` once a command had been taken,
and equal ``stale`` once a live check had run. ``next_addr`` and ``stale_start`` have no reset,
and in the miter each copy starts them with its own free value, which the chip cannot do. The
results were:

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - result
   * - both assumptions, three assertions
     - ``abc pdr``
     - PASS, unbounded, about 1 s
   * - cover of 64 grants with ``want`` low in both, same assumptions
     - ``smtbmc``
     - reached at step 67
   * - without the grant assumption
     - ``abc pdr``
     - FAIL at step 65

The cover shows that the assumptions leave a full window. In the failing trace a grant comes
right after reset with ``left`` at 0, both versions wrap to 127, and the mutant then counts 62
grants to 0 while the design counts 126. So the equivalence rests on the arbitration never
granting an idle reader, and not on the west rules.

The mutants check itself, ``signoff run signoff/sukkur_bde.toml --only mutants -j 4 --out
build/mut_base`` on this checkout, passed in 340 s (5 min 41 s of wall time) with the same
draw as CI: 28 of 30 over all modules (2 proved equivalent, survivors 0 and 17) and 19 of 20 in
control logic (1 set aside, survivor 103). In its bench build (``mutants/bench0``, with
``+verilator+seed+1 +verilator+rand+reset+1``) every one of the twelve runs passed with
``+signoff_mutant=103`` and without a mutant (``+signoff_mutant=150``), and each run printed
the same lines both ways, the workload figures included (``burst_cycles`` 97,
``record_lead_cycles`` 803, ``delay_cycles`` 3,840, ``record_latency_cycles`` 2,444).

No bench run was added, so the bench is unchanged. ``signoff run signoff/sukkur_bde.toml
--only bench,coverage -j 4 --out build/bench_cov`` passed in 61 s of wall time:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16 items, 58 s
   * - coverage
     - 3 of 3 items, 97.96% of lines, 96.91% of branches, 60 s
   * - RTL simulation of the twelve runs
     - 6.3 s

Gatesim, the faults check and the rest of sign-off were not run, and the scratch proof covers
the reader alone, with the arbitration rule of ``ring_mem`` taken from the argument above.
