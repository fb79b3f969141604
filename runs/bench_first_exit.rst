Bench: the first record after an empty estimator under clustered arrival
========================================================================

The bench requires some record to leave within 392 cycles of a window end that finds every
earlier record gone (32 cycles to stage 1 and the 360-cycle latency budget). The budget
assumes evenly spaced arrival (specification, Estimator). In a draft of the walker segment,
whole windows in consecutive cycles broke the bound by 150 and 300 cycles with every record on
time (run record "Bench: the walker run"), because the walker catches up on port A ahead of
stage 1's window reads. The layout was changed and the bound left as it was, so no window of
the bench ended during clustered traffic and the estimator's timing after such a window went
unchecked. The RTL is unchanged.


The bound
---------

The bench now keeps 392 cycles only where every carrier that stage 1 may take first keeps an
even 3.5 Msym/s pace around the window's end. Otherwise it replays the specification's port
rules on the carrier's accepted samples, with every doubt decided against the walker, and
bounds the record by stage 1's last window read plus the 275 cycles that the budget leaves
after stage 1's 85, plus the port B cycles that the replay takes from stage 3 beyond its 73.
The verification chapter gives the rules and their margins (First record under clustered
arrival). Each vector run now prints a second line with the least time to spare::

   first exit: 47 window ends at an empty estimator, 4 of them under the extended bound; next record at most 357 cycles later under 392
   first exit: under the extended bound, at least 80 cycles to spare and at most 88.7% of the bound


The traffic
-----------

``bursts`` gains a last segment, built by ``first_exit_segment`` with seed 119 from vector
cycle 114,341, once every earlier record has surely left. Five windows end at an empty
estimator, each at least 2,500 cycles after the one before, and every burst has 72 symbols.
The west words and records before the segment are unchanged. The run has 5 records more
(314), its final host reads move after the segment, and ``FRAME_DROP`` expects 58 instead of
53. The port rule, overrun and lateness predictions, queue rule and extension count stay on.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Carrier
     - Stimulus
   * - 1
     - A pause of 600 cycles before the marked sample, then it and 335 more in consecutive
       cycles, so the walker waits at the marked sample until its extension word is written
       after the run
   * - 4
     - 200 samples in consecutive cycles, and 3,843 cycles later the burst in consecutive cycles
       to 60 samples past its window, written while port B replays the first run
   * - 6
     - One sample every 9 cycles, then 156 in consecutive cycles from 16 before the window's
       end, whose writes hold port A while stage 1 reads
   * - 2
     - One sample every 9 cycles, while carrier 5, in the other row, takes every cycle that
       carrier 2 leaves from 200 cycles before to 240 after the window's end
   * - 3
     - A run of 120 samples whose replay starts 195 cycles after the end of the next window,
       which comes at one sample every 9 cycles, so the replay takes port B during stage 3


Measured against the bound
--------------------------

A copy of the RTL outside the repository, with prints in ``ring_reader``, ``ring_walker``,
``ring_mem`` and the top and no other change, ran ``bursts``. Cycles are counted from the
window's end.

.. list-table::
   :header-rows: 1
   :widths: 9 20 20 16 11 11 13

   * - Carrier
     - Stage 1 command to last read
     - Stage 3 command to last read
     - Unwalked at stage 1's command
     - Record
     - Bound
     - 392 alone
   * - 1
     - 109 to 527
     - 628 to 693
     - 323
     - 738
     - 832
     - fails
   * - 4
     - 21 to 340
     - 442 to 507
     - 189
     - 553
     - 643
     - fails
   * - 6
     - 24 to 219
     - 317 to 382
     - 8
     - 426
     - 506
     - fails
   * - 3
     - 25 to 98
     - 195 to 377
     - 4
     - 420
     - 522
     - fails
   * - 2
     - 26 to 99
     - 199 to 264
     - 4
     - 308
     - 392
     - passes

Carriers 1 and 4 are the draft's two cases. Both marks waited for the walk (``mark_wait`` with
37 and 63 samples undecoded), and the walker took them 94 cycles after the window's end and 60
cycles before it. During stage 1's reads carrier 1's walker read 326 words on port A, carrier
4's 182 on port A and 73 on port B, and carrier 6's 130 on port B and 1 on port A, so it kept
up through the run. The model's stage 1 starts at 126 cycles for carrier 1 and at 32 for
carriers 4, 6 and 3, and its last reads come 12 to 29 cycles after the RTL's. Where stage 3 has port B to itself, the record
leaves 207 to 213 cycles after stage 1's last read, against the budget's 275. Carrier 3's
stage 3 took 182 cycles instead of 65, and the model allows 120 more than the budget.

Under the derived bound fall also 13 of the 18 window ends of ``irregular`` (402 to 420
cycles, and 589 for one whose next carrier is the estimator backlog's cluster) and 4 of 13 in
``corners`` (402 to 591). All of them were judged against 392 before and met it, with waits of
297 to 340 cycles. The other runs keep 392 for every window end. Once merged with the marks
segment of ``corners`` (run record "Bench: held marks, marks in the decode cycle and unknown
times"), whose carrier 0 burst was then taken out, 6 of the 17 window ends of ``corners`` fall
under the derived bound, among them carrier 5's first window of that segment, which ends
during a run in consecutive cycles (601 cycles against 672).


Fault in a scratch copy
-----------------------

A copy of the RTL outside the repository with one line changed in ``ring_mem``, the walker
never reading on port B (``wire walk_b = 1'b0;``), ran the eight vector runs with the
committed bench::

   BENCH FAIL cycle 142350: carrier 4 window ended at 122084 with the estimator empty, and the next record left 743 cycles later, over 643
   BENCH FAIL cycle 142350: carrier 6 window ended at 126993 with the estimator empty, and the next record left 640 cycles later, over 506

``bursts`` fails on these two lines alone. Carrier 1's record moves from 738 to 763, within
832, and carrier 3's is unchanged. ``irregular`` fails its count of gate offsets (6 of the 8
it needs), a count that moves with any change of latency. The other six vector runs pass, and
the longest wait under 392 rises from 357 to 366 cycles. The four generated runs were not run
on this copy. Without the segment the fault would show only in the count of gate offsets.

We also tried the case in What the model predicts, a stage 1 that leaves reset with a flush
pending, as a copy of ``est_fetch`` that resets ``pending`` to 1. ``workload`` passed with the
same 351 cycles as the design, so this copy does not reproduce the failure quoted there, which
came from mutant 94 run from a random start. The mutants check below still catches that
mutant, in ``low_rate``.


Sign-off
--------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/function`` on commit a17513a, in 9 min 3 s of wall time::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 542 s
   figures: bench_burst_cycles=97 bench_record_lead_cycles=803 bench_delay_cycles=3840 bench_record_latency_cycles=2444

``signoff run signoff/sukkur_bde.toml --only gatesim -j 3 --out build/gatesim``, on the
synthesis netlist and final database of release 1.0 copied into ``build/sukkur_bde``, in 8 min
0 s::

   PASS  gatesim      24 of 24 items passed, 478 s

Both netlists print the same first-exit lines for ``bursts`` as the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 18081b7
     - With the bound and the segment
   * - lines covered
     - 98.75%
     - 98.75% (2,370 of 2,400)
   * - branches covered
     - 97.69%
     - 97.69% (1,266 of 1,296)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - survivors
     - 0, 17, 103
     - 0, 17, 103
   * - workload figures
     - 97, 803, 3,840, 2,444 cycles
     - the same
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - RTL simulation of all runs
     - 8.1 s
     - 12.4 s


Not checked
-----------

* The bound is a budget. The records leave 80 or more cycles inside it, so a design that
  delays them by less than that still passes. Most of the margin is the 275 cycles after stage
  1, where the RTL takes about 210.
* For the windows of ``irregular`` and ``corners`` that the even pace no longer covers, the
  check is 10 to 28 cycles looser than before, and about 200 for the two that the backlog's
  cluster could overtake.
* The model knows a mark only from a record, so the backward read of a window abandoned by a
  disable is left out. Its offsets (8 cycles to port A, 16 for a mark, a launch's read 6 to 12
  cycles before the east time) follow the RTL's write-bus and chain depths, and a stage added
  there needs them checked again.
* The new traffic adds no line or branch to coverage. A second mark held behind the first, the
  walker branch that needs a window to end during such a run, was reached later by the marks
  segment of ``corners`` (run record "Bench: held marks, marks in the decode cycle and unknown
  times").
* When this run was made, the specification's Estimator section said only that the budgets
  assume evenly spaced arrival. It now also states how the latency grows under clustered
  arrival, as the bound above takes it.
