Bench: refresh anchors and a lost walker in corners
===================================================

Each ring stores a sample's timing in its sample word, or in an extension word when the gap
before it is over 127 cycles or the sample is an anchor. The replay reads the words back on
port B and launches each sample at its east time, and the lag walker reads them on port A (or
on port B while writes hold port A) to give each burst's marked sample its arrival time. A
refresh anchor, the first sample encoded after the second period boundary since the
carrier's last anchor, gives the walker an absolute time again. Unlike every other extension
entry, it needs no silence before it.

Building the walker lap at the end of ``corners`` (bench_survivors, survivor 0) showed three
weaknesses of the frozen RTL on streams that keep the west rules, each seen only in scratch
drafts of the generator. The scratch folder of that work held only a wrapper script and the
logs of the draft with the 4,090-cycle silence, so the two refresh-anchor segments were built
again from their description. All three are now directed segments of ``corners``, after the
walker lap and the estimator backlog, and the run fails on the design.


The three hazards
-----------------

* A refresh anchor right behind samples due in consecutive cycles is launched late. The
  replay reads the anchor's sample word only when the sample four entries ahead of it
  launches, and its extension word only after the sample word is back, so the extension
  word arrives after the anchor's due cycle. The launch timer has 12 bits, so the sample
  waits a whole lap of 4,096 cycles (``ring_replay``, ``sample launched late``).
* A refresh anchor one cycle behind a sample with an extension entry overflows the
  extension write queue. The earlier sample's extension word waits for a port A cycle
  without a sample write, and the anchor takes that cycle and brings its own word, which
  replaces the held one (``ring_mem``, ``extension write queue overflow``). The earlier
  sample then reads the anchor's word and leaves one cycle late, and the anchor waits for an
  extension word that is never written.
* After a walker lap the walker reports unknown times until it walks an anchor, and the
  queue sets the late bit of every mark it takes meanwhile. With a silence of 4,090 cycles
  after the lap, which is too short for an anchor and ends before the next refresh, the
  burst after it gets a late record with a lead of over 1,400 cycles.


Legality of the stimulus
------------------------

We checked each segment against every rule that the interface and specification chapters
put on the west port and the host:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule (document, section)
     - How the segments keep it
   * - Interface, West port: one sample per cycle at most, qualified by ``west_valid``
     - One carrier sends in each segment, one sample per cycle at most.
   * - Interface, West port: four samples per symbol at up to 3.5 Msym/s, one sample every
       8.21 cycles on average
     - Carriers 6 and 3 send at most 10 samples in any 3,840 cycles. Carrier 5's lap sends
       468 in its busiest 3,840 cycles, as many as the run's own jittered 3.5 Msym/s traffic
       and the first lap, and far fewer on average.
   * - Interface, West port: at most 480 samples of one carrier in any 3,840 consecutive
       cycles
     - Checked by the generator for every sample it adds (468 at most).
   * - Interface, West port: samples of one carrier may come in consecutive cycles and with
       silences of any length
     - Used by all three segments (runs of 466 and 8 samples, a pair, silences of 4,090
       cycles and more).
   * - Interface, Register map and Where requests meet: enables, threshold and estimator
       writes
     - No host write during the segments. Every carrier is enabled from cycle 0 (carrier 2
       since its re-enable earlier in the run), and the only accesses are counter reads.
   * - Specification, Capture rings: anchors after an enable, after a silence of 4,096
       cycles or more, and once two periods of 4,096 cycles have passed since the last anchor
     - A description of the encoding, no rule for the channelizer. The segments use it.
   * - Specification, Estimator: the occupancy and latency budgets assume the evenly spaced
       arrival of a channelizer
     - A limit on the record deadline only. The one burst of the segments leaves with a lead
       of 1,432 cycles, so the budgets play no part.

So every segment is legal. Against the documents:

* Hazards 1 and 2 contradict stated requirements. The requirements ask for the sample
  stream delayed exactly 3,840 cycles, the interface chapter (East sample port) states it
  for all accepted samples and any arrival pattern that keeps the west rules, and the
  specification (Capture rings) says that a carrier that keeps the port rule loses no sample.
  Hazard 2 loses one. The specification's own arguments fail here: "A second extension entry
  of the same carrier needs another silence of 128 cycles, so one holding register is
  enough", "An anchor follows a silence longer than the pass-through, so the ring is empty
  when an anchor is written" and "One carrier can be due in consecutive cycles, and the
  read-ahead covers that" all overlook the refresh anchor.
* Hazard 3 contradicts the interface chapter's definition of the late flag (Record layout,
  bit 60: the record left with a lead below 64 cycles, or its window had been overwritten)
  and with it ``LATE_COUNT``. The requirement itself, a record at least 64 cycles before its
  burst, is met in time. The specification chapter does not describe walker loss. Its
  Lag walker section says that the walker captures the marked sample's time and that the
  late bit follows the age, and Capture rings says only that refresh anchors let the walker
  regain an absolute time. The estimator chapter (Burst table) says that ``marked_unknown``
  sets the late bit, without saying when a time is unknown, and only the verification
  chapter (Walker lap) describes the loss after a lap, as the design's behaviour. We count
  it as a miss of the design against the interface chapter. Documenting the loss instead
  would widen the meaning of bit 60 at the port, which is for the RTL round to decide.


Vector layout
-------------

On their own branch, in the run ``hz`` below, the segments follow the walker lap of carrier
2, whose layout and record are unchanged. The cycles in this section are of that run.
Each one starts after a quiet spell on every carrier, at least 4,300 cycles for the lap and
8,500 cycles for the other two, so that a sample launched a whole timer lap late has left
east before the next segment starts. Refresh anchors are placed with the time base that the
walker lap already uses (``now`` 16 at vector cycle 0) and one more measured value: ring_wr
encodes a sample two cycles after its time stamp and counts the boundary at the end of the
cycle in which ``now`` reaches it, so the first sample after the boundary is the one stamped
a cycle before it. A scratch copy of the RTL with prints in ``ring_wr`` showed it::

   now 24577 accept carrier 6 time 24575 gap 1 anchor 1 first 0 stale 0 periods 2 ext 0/6

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Segment
     - Carrier
     - Vector cycles
   * - Lost walker
     - 5
     - The first lap's layout (lone anchor 57,124, runs of 466 from 61,024 and 64,867, a
       refresh anchor at 61,424), then a silence of 4,090 cycles from 65,332 and noise at
       3.5 Msym/s with an 80-symbol burst marked at 69,504. Expected on time.
   * - Crowded refresh
     - 6
     - Lone anchor 82,514, samples at 85,514, 88,514 and 89,988, then 8 samples in
       consecutive cycles from 90,088 to 90,095, the last a refresh anchor.
   * - Pending extension
     - 3
     - Lone anchor 98,595, samples at 101,595, 104,595 and 105,978, then a sample with an
       extension entry (gap 500) at 106,478 and a refresh anchor at 106,479.

A ``LATE_COUNT`` read at vector cycle 48,716, after the first lap's record and before the
second lap's burst, expects 10. It keeps the catch of survivor 0 on its own, since the final
read now also sees the second lap's late record on the design. The generator stops when a
refresh segment breaks the port rule, has a silence of 4,096 cycles, or does not begin with
an anchor, and when a requested ``LATE_COUNT`` read can meet a late record. Each was seen
to stop it once on a bad layout. ``corners`` grows from 53,348 to 110,384 cycles.

The RTL's assertions stopped the first run at the crowded refresh, before any check of the
records or counters, with only::

   %Error: ring_replay.v:214: Assertion failed in sukkur_bde_tb.dut.u_ring6.u_replay: sukkur_bde_tb.dut.u_ring6.u_replay: sample launched late
   %Error: /var/cache/wt-hazard/rtl/ring_replay.v:214: Verilog $stop

``corners`` therefore runs with ``+verilator+error+limit+10000``, so that it goes on to its
own checks after an assertion and shows all three hazards. The run still fails on the
assertions. The sign-off command names the run ``test=corners,verilator+error+limit+10000``.


Result
------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3 --out
build/signoff/hz``: lock not applicable (no locked files in this checkout), design 14 of 14,
bench 15 of 16, and coverage 1 of 2 items, since it measures nothing while a run fails. With
the pending rows both are open and the verdict is SIGNOFF PARTIAL. The other eleven runs and
the clock and reset items pass. ``corners`` prints 126 assertion errors (125 of ``sample
launched late`` in ``u_ring6.u_replay`` while the anchor waits, 1 of ``extension write queue
overflow`` in ``u_ring3``) and these bench lines::

   BENCH FAIL cycle 94030: carrier 6 I 02a Q 000 slot 0 of west cycle 90125 never appeared east
   BENCH FAIL cycle 98061: unexpected east sample carrier 6 I 02a Q 000 slot 0
   BENCH FAIL cycle 106675: host read 7 of 038 at vector cycle 106645 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 110349: carrier 3 I 016 Q fac slot 0 of west cycle 106508 appeared east after 3841 cycles
   BENCH FAIL cycle 110413: carrier 3 I ff2 Q fdf slot 0 of west cycle 106509 never appeared east
   BENCH FAIL cycle 110413: carrier 5 record 3: lead 0 late 1, measured lead 1432
   BENCH FAIL cycle 110413: carrier 5 record 3: late 1, the model expects 0
   BENCH FAIL cycle 110431: 11 late records, the model expects 10
   BENCH FAIL cycle 110516: carrier 3: 2407 samples left east, 2408 were accepted
   BENCH FAIL cycle 110569: carrier 6: 2352 samples left east, 2353 were accepted
   BENCH FAIL run corners: 10 failures

Bench cycles run 30 ahead of vector cycles. The crowded refresh gives the first two lines:
its anchor (vector cycle 90,095) leaves 7,936 cycles after it arrived. The pending extension
gives the fourth, fifth and ninth, and the lost walker the sixth and seventh. The read of
``LATE_COUNT`` at the end and the late count follow from the lost walker, and the last line
from the crowded refresh. Every other check of the run passes, the read between the laps
included, with 313 record pairs in the service order and 7 window ends at an empty estimator
(at most 340 cycles to the next record).

A scratch copy of ``ring_wr`` with the silence flag's term tied to 0 (survivor 0) still fails
the first lap as before, and now also the read between the laps::

   BENCH FAIL cycle 48761: host read 5 of 038 at vector cycle 48731 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 110413: carrier 2 record 3: lead 0 late 1, measured lead 1431

.. list-table::
   :header-rows: 1

   * - figure
     - walker lap (fn0, mut0)
     - with the hazard segments (hz)
   * - ``corners`` length
     - 53,348 cycles
     - 110,384 cycles
   * - ``corners`` records (late)
     - 26 (10)
     - 27 (10 expected, 11 sent)
   * - bench runs passing
     - 12 of 12
     - 11 of 12
   * - coverage
     - 98.79% lines, 97.50% branches
     - not measured, a run fails
   * - mutants
     - 29 of 30 all modules, 18 of 20 control
     - cannot pass, a run fails
   * - RTL simulation of the twelve runs
     - 9.6 s
     - 9.0 and 10.5 s in two runs (8.9 s for the walker lap in the same session)

``signoff run signoff/sukkur_bde.toml --only mutants -j 3 --out build/signoff/hz_mut`` stops
at its clean run after 76 s, on the RTL as Yosys reads it and so without the assertions::

   error run: with no mutant on, run test=corners,verilator+error+limit+10000 of sukkur_bde_tb does not pass on the RTL as Yosys reads it: BENCH FAIL cycle 94030: carrier 6 I 02a Q 000 slot 0 of west cycle 90125 never appeared east

``signoff/pending`` lists ``corners``, coverage and mutants with these figures until the RTL
is fixed, and all three checks are open with them.


Merged with the estimator backlog
---------------------------------

The estimator backlog of bench_survivors sits between the walker lap and these segments. It
keeps the cycles at which its state was probed, and the segments place themselves from the
last sample before them and the period of ``now``, so each lands exactly 4,096 cycles later
than in ``hz`` with the same phase against the time base. The ``LATE_COUNT`` read between the
laps stays at vector cycle 48,716, ahead of the backlog. ``corners`` now runs 114,480 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Segment
     - Carrier
     - Vector cycles after the merge
   * - Lost walker
     - 5
     - Silence of 4,090 cycles from 69,428, burst marked at 73,600
   * - Crowded refresh
     - 6
     - 8 samples in consecutive cycles from 94,184, the last a refresh anchor
   * - Pending extension
     - 3
     - Sample with an extension entry at 110,574, refresh anchor at 110,575

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3 --out
build/signoff/integ2_fn`` gave design 14 of 14, bench 14 of 16 (``enable`` and
``test=corners,verilator+error+limit+10000``) and coverage 1 of 2, all open on their pending
rows. ``corners`` prints the same 126 assertion errors (125 in ``u_ring6.u_replay``, 1 in
``u_ring3``), the ten lines of the segments 4,096 cycles later, and the backlog's line::

   BENCH FAIL cycle 98126: carrier 6 I 02a Q 000 slot 0 of west cycle 94221 never appeared east
   BENCH FAIL cycle 102157: unexpected east sample carrier 6 I 02a Q 000 slot 0
   BENCH FAIL cycle 110771: host read 7 of 038 at vector cycle 110741 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 114445: carrier 3 I 016 Q fac slot 0 of west cycle 110604 appeared east after 3841 cycles
   BENCH FAIL cycle 114509: carrier 3 I ff2 Q fdf slot 0 of west cycle 110605 never appeared east
   BENCH FAIL cycle 114509: carrier 5 record 3: lead 0 late 1, measured lead 1432
   BENCH FAIL cycle 114509: carrier 5 record 3: late 1, the model expects 0
   BENCH FAIL cycle 114509: carrier 4 record (marked cycle 52925) left at 55543, before the record of carrier 3 (marked cycle 52874, window end 54969)
   BENCH FAIL cycle 114527: 11 late records, the model expects 10
   BENCH FAIL cycle 114617: carrier 3: 2694 samples left east, 2695 were accepted
   BENCH FAIL cycle 114667: carrier 6: 2352 samples left east, 2353 were accepted
   BENCH FAIL run corners: 11 failures

The lead of carrier 5's record (1,432) and the late launch of carrier 6's anchor (7,936 cycles
after it arrived) are as in ``hz``. Survivor 0 is still caught on its own lines in the mutants
check's build (bench_survivors).

.. list-table::
   :header-rows: 1

   * - figure
     - hazard segments alone (hz)
     - merged (integ2_fn)
   * - ``corners`` length
     - 110,384 cycles
     - 114,480 cycles
   * - ``corners`` records (late)
     - 27 (10 expected, 11 sent)
     - 32 (10 expected, 11 sent)
   * - ``corners`` bench lines
     - 10
     - 11
   * - bench runs passing
     - 11 of 12
     - 10 of 12
   * - RTL simulation of the twelve runs
     - 9.0 and 10.5 s
     - 10.4 s


Lost walker: cause and fix
--------------------------

The walker read when 40 samples waited to be walked, or 33 and a quiet bus, so that no mark
could still name a sample it had passed. On a quiet bus it therefore stopped 32 samples short
of the writes and stayed there. In the lap, carrier 5's second run of 466 samples comes 3,843
cycles after the first and is written while port B replays the first, so neither port is free
for the walker. It started the run 33 samples behind and fell 487 behind, 7 more than the
ring holds, and the writes overwrote words it had not read. It then marked every time unknown
until an anchor, and the 4,090-cycle silence makes none. The cause is the stop short of the
writes, not the port priorities. Any walker that leaves samples unread on a quiet bus can be
lapped this way under the port rule.

``ring_walker`` (commit 89489a4) now reads when 8 samples wait, or 1 and a quiet bus. These are
the old thresholds less 32, so in every run before the hazard segments it reads in the same
cycles as before, relative to the writes. A mark whose sample the walk has passed, which is now
the usual case, is timed by a backward read: the sample words from the walk's position down to
the one after the mark, and their extension entries, are read again on the cycles that the walk
leaves (port B while writes hold port A, port A on a quiet bus, any free cycle after 64
writes), and their deltas are subtracted from the walker's time. When the carrier's last anchor
lies in that range, the read starts from the sample before it, whose time the walker kept.
``ring_mem`` and every other module are unchanged.

Why this covers every stream that keeps the west rules: the walker loses a word only when it
is 481 samples behind, and its oldest unread sample is then more than 3,840 cycles older than
the newest. In all that time it must not have read once, since it always reads its oldest
sample first. But once 8 samples wait it asks for a port in every cycle, and both ports are
busy together in at most 511 cycles of any 3,840. The backward reads take about 80 cycles per
mark at most. So the walk cannot be lapped, and a time is reported unknown only when the mark's
sample, or more than 32 extension entries after it, have been overwritten, or a second anchor
lies in the range. Each means that the marked sample is older than 3,776 cycles, so the record
leaves with a lead below 64 and is late as the interface chapter defines it. The specification
(Lag walker and the marked time) gives the argument in full.

A probe copy of the walker, with prints and no other change, counted over the twelve runs
522 backward reads (5 of them from the sample before an anchor), all with a known time, and
no mark that the walk had not passed. The extension branch of the backward read and the
capture of a mark ahead of the walk were not reached by any run.


Lost walker: result
-------------------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3 --out
build/signoff/walker_fn`` gave lock not applicable, design 14 of 14, bench 14 of 16
(``enable`` and ``test=corners,verilator+error+limit+10000`` as before) and coverage 1 of 2,
SIGNOFF PARTIAL with all open items on their pending rows. ``corners`` prints the same 126
assertion errors and these lines, the four of the lost walker gone::

   BENCH FAIL cycle 98126: carrier 6 I 02a Q 000 slot 0 of west cycle 94221 never appeared east
   BENCH FAIL cycle 102157: unexpected east sample carrier 6 I 02a Q 000 slot 0
   BENCH FAIL cycle 114445: carrier 3 I 016 Q fac slot 0 of west cycle 110604 appeared east after 3841 cycles
   BENCH FAIL cycle 114509: carrier 3 I ff2 Q fdf slot 0 of west cycle 110605 never appeared east
   BENCH FAIL cycle 114509: carrier 4 record (marked cycle 52925) left at 55543, before the record of carrier 3 (marked cycle 52874, window end 54969)
   BENCH FAIL cycle 114617: carrier 3: 2694 samples left east, 2695 were accepted
   BENCH FAIL cycle 114667: carrier 6: 2352 samples left east, 2353 were accepted
   BENCH FAIL run corners: 7 failures

.. list-table::
   :header-rows: 1

   * - figure
     - frozen walker (walker_base)
     - new walker (walker_fn)
   * - ``corners`` bench lines
     - 11
     - 7
   * - ``corners`` records (late)
     - 32 (10 expected, 11 sent)
     - 32 (10)
   * - ``irregular`` offsets at the closing gate
     - 3 6 9 -15 -12 -11 -7 -3 -2
     - the same
   * - workload figures
     - 97, 803, 3,840, 2,444 cycles
     - the same
   * - ring MEN high in ``irregular``
     - 79,206 ring cycles
     - 79,868 ring cycles

``make synth`` (logic cells without synthesis buffers and tie cells, from the synthesis
report) grows with the walker, whose eight copies add the backward read and its counters:

.. list-table::
   :header-rows: 1

   * - figure
     - 562c8f4 (RTL of ebe321f)
     - 89489a4
     - 81db7d1
   * - logic cells
     - 65,310
     - 76,143
     - 75,276 (+15.3%)
   * - flip-flops
     - 14,067
     - 15,131
     - 15,131
   * - logic area
     - 1,391,180 um2
     - 1,549,814 um2
     - 1,541,451 um2 (+10.8%)

The second commit was checked with ``signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage -j 3 --out build/signoff/walker_fn2``, with the same results and
the same ``corners`` lines as walker_fn. The floorplan was sized at 53% from the first figure,
and no floorplan or placement has run with the larger netlist.

A first version that read as soon as a word was written moved the estimator's window reads on
port A. ``irregular`` then failed its closing-gate count (7 offsets, 8 needed) and reached the
backlog's record-order miss, and the workload's record lead fell from 803 to 769 cycles. That
is why the walk keeps the old cadence. Survivor 0 no longer fails ``corners`` in the mutants
check's build (bench_survivors).


Not done
--------

The lost walker is fixed in ``ring_walker``. The two refresh-anchor hazards are not fixed on
this branch, and the specification keeps the sentences quoted above as the design's intent. Gatesim was not run with the longer ``corners``, which
about doubles that run on both netlists, and the mutants check drew no mutant against the new segments. The
bench lines name the sample, its cycle and what went wrong at the port, and the mapping to a
hazard is in the run's ``notes.txt`` and above. The segments rest on two measured values of
the time base. If either moves by a cycle, a refresh anchor falls on another sample, and a
first layout placed one cycle late gave no overflow at all on carrier 3, so an RTL change
that moves the time base can pass these segments without fixing them. The values must then
be measured again. We did not look for other streams that reach the same faults, such as a
refresh anchor inside a longer run.

Commit 54a8011 later answered the two refresh-anchor hazards, with a refresh anchor that
waits for a gap of 5 cycles, and on it ``corners`` fails only on the lost walker. A probe on
that RTL showed both segments still reaching the sample due a refresh anchor, with the
time-base values above unchanged (run record "RTL fix 1: FFT result room and refresh anchors
in dense traffic", Merged bench).
