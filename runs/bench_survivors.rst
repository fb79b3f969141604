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
equivalent in full. 17 is still open. The table gives the state of each, and the paragraphs after it the reasoning.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Mutant
     - State of the record
   * - 0
     - ``ring_wr``, ``stale[c]`` stuck at 0 in the anchor decision
     - Caught by ``corners``, with the walker lap of the verification chapter. Not
       equivalent: after a lap the walker stays lost, and a record is late.
   * - 17
     - ``est_fft``, second result slot not written when a result and a take meet with two
       results waiting
     - Open. Not equivalent, and no run reaches a backlog of two results. The state it
       needs is written out below, and no run was extended for it.
   * - 94
     - ``est_fetch``, ``pending`` never reset
     - Caught by ``workload`` and ``low_rate``, with the first-exit bound of the
       verification chapter.
   * - 102
     - ``u_ring7.u_reader_a``, ``left[6]`` stuck at 0 in ``left - 1``
     - Equivalent, argued in full below.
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

The last segment of ``corners`` builds this on carrier 2 (verification chapter, Walker lap).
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
west rules. None of them was made a bench run here, because each one fails the bench on the
design and stops the mutants check, and none is fixed, since the RTL was left as it is. They
are now directed segments after the walker lap (bench_hazards), which the design fails.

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

Survivor 17 (``est_fft``, second result slot). The mutant loses a result when a peak and a
take meet with two results waiting. A backlog of two needs stage 3 slower than stage 1 for
two bursts in a row. Stage 3 (about 81 cycles at four lanes) is normally faster than stage 1
(about 85), so it needs stage 3 starved on port B by the replay of a dense cluster of its
carrier. The mutant is not equivalent, and neither a run nor an argument shows that the
state is unreachable under the west port's rules. It also points at a hazard that we did not
simulate: stage 1 can start a burst in the cycle of the previous frame's tag push, when
``held`` does not count that frame yet, so a third result could find both result slots full.

The state needs, in one cycle, ``result_count`` at 2, a take by stage 3 and a peak. Both
waiting results and the frame in flight count in ``held``, so ``held`` is 3 and stage 1 waits.
Stage 3 has to stay behind stage 1 by two results, which at four lanes means that its port B
reads run about 20 cycles slower per burst than stage 1's port A reads for two bursts in a
row. The only way we see from the ports is a carrier whose samples arrived in a dense
cluster 3,840 cycles earlier, so that the replay takes most of port B while stage 3 reads
that carrier's window, and stage 1 meanwhile reads quiet rings of other carriers. The port
rule allows such a cluster (480 samples of one carrier in any 3,840 cycles). Building it
into a vector run needs the generator to place the cluster, the windows and the other
carriers' quiet spells together, and the model's overrun rules then have to be kept. That
was not done, so 17 stays open, and with it the hazard above.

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

With the walker lap in ``corners``, ``signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage -j 3`` in ``build/signoff/fn0`` passed. Lock was not applicable
in that checkout, design gave 14 of 14 items, bench 16 of 16 and coverage 3 of 3. A separate
``--only mutants -j 3`` in ``build/signoff/mut0`` passed 2 of 2 and caught survivor 0 on
``corners``:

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
``delay_cycles`` 3840, ``record_latency_cycles`` 2444). Survivors 17, 102 and 108 remain.
Gatesim was not run with the longer ``corners``, which adds about two thirds to that run's
length on both netlists.
