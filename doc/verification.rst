Verification
============

The testbench checks ``sukkur_bde`` against a bit-exact reference model written in Python.
The model makes the channelizer's output for each bench run, passes it through the block's
arithmetic and writes the stimulus and the expected results into ``tests/cases/<run>/``. The
bench drives the west port and the host bus from these files, one word per cycle, and checks
the east samples, the records and the host's reads against them.

The vectors are made by one command, which ``make cases`` also runs from the repository root::

   python3 model/gen_cases.py

The seeds are fixed, so the command always writes the same files, and every file begins with
a comment line naming it. The model has three parts. ``model/channel.py`` makes the bursts,
the noise and the arrival order. ``model/bde.py`` covers the carrier filter, ring overruns,
the energy detector, the timing estimator and the record banks. ``model/estimator.py`` is the
estimator, from the window's 64 symbols to the record fields. The arithmetic they follow is
in the specification (Burst detection, Timing phase) and its estimator chapter.


What the model predicts
-----------------------

A vector cycle is the cycle in which its west word is on the pins, the cycle before the
clock edge that captures it, and record exits and east samples are counted in the same
cycles. For every west sample the model says whether it is accepted, and the bench expects
each accepted sample on the east port 3,840 cycles after its vector cycle, with nothing else
in between. For every burst the model gives the carrier, the marked first sample (its cycle and
its index among the carrier's accepted samples), every record field except the lead, and
whether the record is late. The bench measures the real lead from the east stream and checks
the lead and the late flag against it. Records are matched to bursts by carrier, in order.
Where a segment bounds a record's exit, the record also carries a latest exit cycle, which the
bench checks.

The model does not give the order in which the estimator serves bursts of different
carriers, but the specification bounds it. Of two bursts waiting in the queue, the one with
the older marked sample enters stage 1 first, and its record leaves first. The bench takes a
burst as waiting from 32 cycles after its window's last sample (15 cycles into the queue and
two sweeps of the entries), and a burst as entering stage 1 no earlier than its record's exit
less the 360-cycle latency budget. A record that leaves before the record of an older burst
that was waiting by then fails the run. Stage 1 may pass over a carrier whose ring shuts it out
of both ports (interface chapter, Record port). A burst that a stage gives back or parks while
its ring is shut out comes after the other waiting bursts, even those requested later
(specification, Estimator). A record may therefore still leave first when the older burst's
carrier may have been shut out at any time from the older window's end to the younger record's
exit. We take that to be the case when, in some 8 cycles of that span, 4 carry a sample of the
older burst's carrier and one 3,840 cycles before. The bench used to start the span 376 cycles
before the younger record's exit, which fails the give-back segment of ``low_rate`` on the RTL
of 9992ff8 for two bursts given back before that (see Give-backs one after another). Each vector
run prints the number of pairs of records of different carriers that this rule bounds, and how
many of them leave in the other order for such a carrier (none on the RTL of 5497edc).

The same budgets bound the first record after an empty spell. When a window ends after every
earlier burst's record has left, stage 1 is idle and the FFT holds no unfinished burst,
because a burst's result leaves the FFT only behind the next frame. The first burst offered
is then taken without a flush frame (estimator chapter, Stage 1), so with evenly spaced
arrival some record must leave within 392 cycles of that window's end (32 to stage 1 and the
360-cycle latency budget). Where a carrier sends faster, the bench uses the larger bound of
First record under clustered arrival. Each vector run prints how many window ends it checks
this way, how many of them under the larger bound, the longest time under 392 cycles (357 in
``bursts``) and the least time to spare under the larger bound. A stage 1 that leaves reset
with a flush pending fails ``workload`` with::

   BENCH FAIL cycle 21605: carrier 6 window ended at 4160 with the estimator empty, and the next record left 406 cycles later, over 392

Some outcomes depend on cycle timing inside the block that the model does not follow. The
generator builds every run so that the outcome does not depend on it, and stops with an
error when a run breaks one of these rules:

* A ``CTRL`` write changes a carrier's acceptance only after its bus crossing and the
  carrier's sequence. No sample of a carrier whose bit changes is sent from the write's
  cycle until 300 cycles after it can take effect. For an enable written while the carrier
  is still draining, that is 300 cycles after its last accepted sample's east time.
* An overrun depends on when the replay reads a word. A sample is dropped when 480 words of
  its ring are unread, and the replay holds four entries read ahead, so a ring that starts
  empty takes 484 samples. The model expects a sample accepted when the carrier's accepted
  samples of the last 3,856 cycles, less the four read ahead, are fewer than 480, and
  dropped when 484 or more of them arrived within the last 2,840 cycles. Anything in between
  is an error.
* Every request gets its record while its carrier keeps the port rule (interface chapter,
  Where requests meet). Where a window ends before the carrier's previous record has surely
  left, no 3,840 cycles of that carrier up to the later window's end may hold more than 480
  samples.
* A record is expected on time when its deadline falls at least 1,075 cycles after its
  window's last sample. That covers 15 cycles into the queue, seven occupancies of 100 cycles
  ahead of it and a latency of 360, the budgets of the specification (Record deadline). It is
  expected late when its window's last sample arrives at least 300 cycles after the
  deadline, or when its carrier sends a sample in every cycle from the window's last sample
  to the deadline, since stage 1 then gets no port A cycle in time. It is also expected late
  when stage 1 or stage 3 has fewer than 64 cycles left between the window's last sample and
  the deadline. Stage 1 has no port in a cycle in which the carrier's writes hold port A and
  the replay of its samples of 3,840 cycles before holds port B, and stage 3 none in a cycle
  of that replay. Such a cycle is counted only when the carrier sends in all 17 cycles
  around it (or around it less 3,840 cycles), since writes and replay reads move a few
  cycles against the west port. It is also expected on
  time when the 392 cycles of an empty estimator fit before its deadline and every other
  burst has either surely left (its deadline passed and 1,075 cycles past its window's end)
  or ends its window more than 32 cycles later. Anything in between is an error.
* A carrier is disabled only when no request of it can be in the queue, except in
  ``corners``, where one disable falls at least 100 cycles after the carrier's window end.
  The request is then surely queued, and its record is sent as usual.
* A record can leave anywhere from its window's last sample to its deadline (marked cycle
  plus 3,776), and a late one up to 1,075 cycles after its window's end. A frame
  boundary, a bank command and a host read of bank state or records is kept at least
  32 cycles from that interval, and the host's accesses are taken to act anywhere in the
  300 cycles after their start. Where the host reads records, two records of one bank are
  at least 40 cycles apart in both marked cycle and window end, so their order is known.
* At most 31 extension entries of a carrier are in flight.
* In ``irregular``, the first record after each write of ``UW_LO``, ``UW_HI`` or ``EST_CFG``
  must differ from the record that the register's old value would give, so a write that the
  estimator misses fails the run. A strong burst can saturate the score, and the generator
  then stops.


Estimator gate
--------------

``clk_est`` opens only while a request is on its way into the queue or a burst is in the
estimator, so every request that follows an idle spell meets a closed gate, and a request
that comes just after the last record has left meets a gate that is closing. The bench cannot
see the gate, so it finds these cases from the ports of each vector run. We take a window's
end as the cycle of its last sample on the west port, and a record's exit as its cycle on
the east record port.

* A pair of window ends in consecutive cycles meets an idle estimator when every other burst
  whose window ended by then had its record leave at least 20 cycles before the first of
  them.
* A window end meets the closing gate when it falls from 18 cycles before to 10 cycles after
  the exit of a record that left the estimator empty, that is, when no other burst whose
  window ended by then leaves after that record.

The request is in the queue at most 14 cycles after the window's end, and the record leaves
east a few cycles after it has left the last stage, so this range holds every offset at
which the request can meet the gate's last two edges or its first closed cycles. Each vector
run prints the pairs and the offsets it reaches, and ``meta.hex`` gives the number that the
run must reach. Only ``irregular`` asks for them, one pair and eight offsets.

The model does not predict exits, so ``irregular`` places its chains with the latencies
measured on the RTL. A lone burst at 3.2 Msym/s leaves 304 to 322 cycles after its window's
end, depending on its carrier, because a ring nearer the sink of its return chains gets its
words sooner. When the RTL's timing changes, the offsets move and the run may fail its count.
The latencies are then measured again from the bench's report and typed into the generator.


Walker lap
----------

The first segment after the last round of ``corners`` makes a ring's lag walker fall far
behind the writes. Carrier 2 sends two runs in consecutive cycles about 3,840 cycles apart,
and the second is written while port B replays the first. The walker of the frozen RTL, which
stopped 32 samples short of the writes on a quiet bus, fell 487 samples behind, lost its count
and reported unknown times until it walked an anchor. The segment was built so that only the
silence flag of ``ring_wr`` makes that anchor, to catch a mutant of the flag. The walker now
keeps its count (specification, Lag walker and the marked time), so the burst after the
silence must get a record on time, as the model expects. Carrier 2 sends, alone on the west
port:

* a lone sample after over 4,300 quiet cycles (an anchor), and a sample 3,800 cycles later that
  takes the extension entry after that silence,
* 100 cycles later a first run of 466 samples, one per cycle but for a gap of 6 cycles
  before the first sample after a period boundary, which is a refresh anchor,
* a second run of 466 samples 3,843 cycles after the first, written while port B replays
  the first, which leaves the walker 487 samples behind the writes at most,
* after a silence of exactly 4,095 cycles, noise at 3.5 Msym/s with an 80-symbol burst that
  is marked 57 cycles after the silence ends.

With the frozen walker the refresh anchor was walked before the second run and overwritten
by it, so no anchor was left to find. The next period boundary falls in the silence, so the
sample after it is not a refresh anchor, and its delta of 4,095 cycles is not a long silence
either. It is an anchor only because the silence scan visits carrier 2 in the cycle in which
the silence reaches 4,096 cycles, one cycle before that sample is encoded. The mark comes 132
cycles before the boundary after that, where a version without the flag would have its next
anchor. With a walker that keeps its count, the anchor no longer changes any time, and the
mutant of the flag survives (run record "Bench: mutant survivors of the function checks").

The layout rests on two values measured on the RTL, which the generator types in. ``now``
is 15 in vector cycle 0, and the scan visits carrier 6
while ``now`` is a multiple of 8. The lap had a margin of 7 samples over the ring for the
frozen walker. The generator's overrun prediction (3,856 cycles) does not allow longer runs.

The lead sample and the 6-cycle gap keep this segment clear of the two refresh-anchor faults
under Refresh anchors and a lost walker, so that the lap tests the silence flag alone.


Estimator backlog
-----------------

Stage 3 is normally faster than stage 1, so the FFT's two result slots seldom hold more than
one result. The one way we found from the ports to put stage 3 two results behind is a dense
cluster of one carrier's samples. Its replay takes port B in every cycle while stage 3 reads
that carrier's window, and stage 1 meanwhile reads rings that are quiet. ``irregular`` ends
with such a segment, and ``corners`` has one between its walker lap and its refresh-anchor
segments. Both start once every earlier record has left:

1. Carrier 0 sends 190 noise samples in consecutive cycles, in the middle of a 4,096-cycle
   period of ``now``, while the other carriers are quiet.
2. Carriers 1, 0, 2, 3 and 4 then send 40 to 64 noise samples and a 96-symbol burst at
   3.5 Msym/s, each burst six samples after the one before, and stop a few samples after
   their windows end. Carrier 1's burst starts about 1,750 cycles after the cluster's first
   sample. The windows end in that marked order within about 200 cycles, and the generator
   stops when the model gives another order.
3. Stage 1 reads the five windows from quiet rings. Stage 3 reads carrier 0's window while
   the cluster replays, and meanwhile the results of carriers 2 and 3 leave the FFT, so two
   results wait when the fifth (carrier 4) leaves it behind a flush frame.

Carrier 0 keeps at most 465 samples in any 3,840 cycles, against the 480 of the port rule,
and every other carrier keeps the nominal rate. The clustered burst takes longer than the
360-cycle latency budget, which the specification allows for clustered arrival. Every window
ends before stage 1 takes the next burst, so the records must still leave in marked order and
the service order check above applies as stated.

The cycle in which stage 3 finishes carrier 0's window moves one for one with the cluster,
while the fifth result leaves the FFT in steps of the queue's sweep. The generator therefore
places the cluster from offsets that we found with the result count of ``est_fft`` probed in a
scratch copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Run
     - Cluster
     - Fifth result (vector cycle)
     - Outcome on the RTL of 562c8f4
   * - ``irregular``
     - where the take meets the fifth result
     - 38,915
     - Stage 3 takes a result in the same cycle, so the second slot is written while the
       first takes its value. The run passes.
   * - ``corners``
     - 33 cycles later than that
     - 55,295
     - Both slots are full and stage 3 takes only at 55,328. The run fails (below).

A cluster one cycle earlier than in ``irregular`` lets stage 3 take before the fifth result
arrives, and one cycle later gives the outcome of ``corners``. The bench cannot see the result
count, so a change of the RTL's timing can move the segment off the state without any
failure. The offsets are then found again with the probe and typed into the generator.
The same holds for a change of what comes before the segment. In ``corners`` the walker lap
moved the backlog by five periods of ``now`` (20,480 cycles), and the probe showed every
event of the segment in the same cycle relative to it. The take meets the fifth result there
with the cluster 3 cycles before the middle of its period, against 1 cycle after it in
``irregular``. The segments after it leave its cycles as they are. The probe on the vectors
with the next three of them shows every event of ``est_fft`` up to the backlog's last record
in the same cycle as before, and the walker segment at the end leaves every west word before
it unchanged.

The RTL of 562c8f4 failed the ``corners`` segment. Stage 1 started the flush frame behind
carrier 4's burst in the cycle of that burst's tag push, when ``held`` still read 2 because
it counted a frame only from the cycle after its push. The fifth result then found both
slots full, and carrier 4's record left before carrier 3's::

   BENCH FAIL cycle 114509: carrier 4 record (marked cycle 52925) left at 55543, before the record of carrier 3 (marked cycle 52874, window end 54969)

This missed the estimator chapter (Stage 2: FFT and peak), by which the result of the frame
in flight always finds a free entry, and the record order of the interface chapter (Record
port). The run record "Bench: mutant survivors of the function checks" follows it cycle by
cycle.

From commit 54a8011 on, the FFT's ``room`` counts a burst in the cycle of its tag push, so
stage 1 holds the flush frame back until stage 3 takes a result. In ``corners`` stage 3
takes carrier 2's result at vector cycle 55,328, the flush frame starts in the next cycle,
carrier 3's result is taken at 55,401, and carrier 4's result leaves the FFT at 55,420 into
a free slot. Both backlog segments pass. Neither reaches a take and a peak in one cycle with
two results waiting any more, and the run record argues that no traffic can (survivor 17).
The cluster offsets stay as they were found on 562c8f4, so that ``corners`` keeps the case
that failed.

A cluster that holds a refresh anchor was a miss of its own, the late launch of the crowded
refresh under Refresh anchors and a lost walker. ``enable`` ends with carrier 1 silent for
over 4,096 cycles, so that its next sample is an anchor, then a sample every 100 cycles, and
190 samples in consecutive cycles centred on the second period boundary of ``now`` after
that anchor, where the carrier is due a refresh anchor. On the RTL of 562c8f4 the cluster
sample after the boundary became the anchor, ring 1's replay launched samples late, and its
assertion stopped the run::

   %Error: ring_replay.v:214: Assertion failed in sukkur_bde_tb.dut.u_ring1.u_replay: sukkur_bde_tb.dut.u_ring1.u_replay: sample launched late

With Verilator's error limit raised so that the run went on, 132 of carrier 1's samples
never left east. The same cluster centred on the first boundary after the anchor, or in the
middle of a period, passed. From commit 54a8011 on, a refresh anchor waits for a sample at
least 5 cycles after the one before (specification, Capture rings), so carrier 1's anchor is
the first sample after the cluster, 101 cycles after its last, and the run passes. The
backlog segments keep their cluster in the middle of a period, so that their timing does not
depend on where the anchor falls.


Refresh anchors and a lost walker
---------------------------------

Three directed segments follow the estimator backlog in ``corners``, each on a carrier of its
own after a quiet spell on every carrier (at least 4,300 cycles before the first, 8,500
before the others). Each places itself from the last sample before it and the period of
``now``, so it keeps its phase against the time base wherever it starts. They keep the west
rules, and the model expects what the interface chapter states, so the frozen RTL fails all
three. Commit 54a8011 passes the two refresh-anchor segments, and the walker of commit
89489a4 passes the first. The run record "Bench: refresh anchors
and a lost walker in corners" gives the legality argument clause by clause and the failing
lines.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 36

   * - Segment
     - Carrier
     - Stimulus
     - Expected, and the design
   * - Lost walker
     - 5
     - The walker lap again, with a silence of 4,090 cycles, which makes no anchor
     - Record on time. The frozen walker sent it late, lead 0, at a measured lead of 1,432.
       The walker of commit 89489a4 sends it on time.
   * - Crowded refresh
     - 6
     - 8 samples in consecutive cycles, the last one due a refresh anchor
     - Every sample after 3,840 cycles. On 562c8f4 the anchor left 4,096 cycles late.
       From 54a8011 on the anchor is put off and the run passes.
   * - Pending extension
     - 3
     - A sample with an extension entry (gap 500), then in the next cycle a sample due a
       refresh anchor
     - Every sample after 3,840 cycles. On 562c8f4 the first left after 3,841 and the
       anchor never. From 54a8011 on the anchor is put off and the run passes.

The loss that the frozen walker showed was a departure from the interface chapter, which flags
a record late only for a lead below 64 cycles or an overwritten window. The walker now reports
an unknown time only where the record is late by its lead anyway.

A carrier is due a refresh anchor from the second period boundary since its last anchor,
where a boundary is ``now`` at a multiple of 4,096, and the anchor is the first sample
encoded after that boundary that comes at least 5 cycles after the one before. The generator
places the due sample with the walker lap's time base and one more value measured on the
RTL: the first sample encoded after a boundary is the one on the west pins two cycles before
``now`` reaches it. If that
moves, the segment's last sample is no longer the due one and a segment can pass on a design
that still has the fault, so the value is measured again after any change to ``ring_wr`` or
``west_in``. The walker lap's 6-cycle gap keeps its refresh anchor at the gap on both RTL
versions.

On 54a8011 a probe in a scratch copy of ``ring_wr`` shows that both segments still reach the
sample they were built for. Carrier 6's last sample (vector cycle 94,191) and carrier 3's
second one (110,575) are each the first sample due a refresh anchor, and each comes 1 cycle
after the one before, so ``ring_wr`` puts the anchor off. The same scratch copy with the gap
term taken out of ``refresh_anchor`` makes both samples anchors and fails ``corners`` on the
refresh-anchor lines and assertions of 562c8f4. Neither carrier sends again until the walker
segment, more than 4,096 cycles later, where its first sample is an anchor for the silence
alone. The two segments therefore check that a put-off anchor leaves the stream exact, but
not the sample that takes the anchor later. ``enable`` covers that, with the anchor on the
first sample after its cluster.

A ``LATE_COUNT`` read between the two laps, ahead of the backlog, expects 10. It was placed
so that a late record of the first lap (survivor 0) failed a check of its own, which no
longer happens since the walker keeps its count. On 562c8f4 the RTL's assertions
fire in both refresh-anchor segments, and Verilator stops at the first one by default,
before the records and counters are checked. ``corners`` therefore runs with
``+verilator+error+limit+10000``, and the sign-off command names it
``test=corners,verilator+error+limit+10000``. The option stays on 54a8011, where no assertion
fires, so that a design that breaks the segments again still reports every later check.


Backward reads and marks ahead of the walk
------------------------------------------

Two ways in which the lag walker times a mark (specification, Lag walker and the marked
time) are left alone by the bench's other traffic. Over it the walker makes 522 backward
reads, 5 of them from the sample before an anchor, and none of these reads meets a sample
with a delta extension. No mark ever arrives before the walk has decoded its sample. The
walker segment of ``corners`` reaches both cases, and each of its 13 records is
checked as usual, so a wrong marked time shows as a lead that differs from the one measured
on the east port.

A backward read covers the samples after the marked one up to the last one walked. When one
of them follows a gap of 128 cycles or more, its word holds a delta of 0 and the read must
fetch the extension word and subtract the full delta. The mark comes 32 samples after its
sample, so the gap has to lie between the marked sample and the detecting one. A mark is
ahead of the walk only when the walker trails by more than 32 samples. It reads as soon as 8
samples wait, so that needs traffic that takes both its ports for a while, or an extension
word that cannot be written because its carrier writes in every cycle. The walker then stops
at the sample that owns the word.

The segment starts at vector cycle 122,880, the first multiple of the 4,096-cycle period of
``now`` that comes at least 8,500 cycles after the last sample of the refresh-anchor segments
and after every earlier record has surely left. The rings have drained by then, every
carrier's first sample is an anchor, and the refresh anchors below keep the phase against
``now`` with which the generator placed them. No slot flags are sent. The segment has four
parts:

* Each carrier sends noise at 3.5 Msym/s and one burst, and pauses once between the marked
  sample and the detecting one (carrier 7 twice), for gaps of 132 to 429 cycles. The pause
  lies 1 to 32 samples after the marked sample. On carriers 5 and 7 the sample after the
  last pause is the last one walked, so the read starts with its extension word. On carrier 6
  the pause comes right before the detecting sample, which the walker has not read when the
  mark arrives, so its read holds no extension word.
* Carrier 1 sends its marked sample after a pause of 600 cycles and the 72 samples after it
  in consecutive cycles, from cycle 129,593. The walker stops at the marked sample until its
  extension word is written after the run, so it takes the mark when it walks that sample
  and its extension.
* Carrier 4 sends 200 samples in consecutive cycles from cycle 132,042 and 3,843 cycles later
  a burst in consecutive cycles, as in the walker lap but shorter. Port A carries the writes
  and port B the replay of the first run. Carrier 7 sends such a burst from cycle 138,380
  after a silence of over 4,096 cycles, so its first sample is an anchor.
* Carriers 3 and 6 each start with an anchor after a long silence and burst across the
  second period boundary after it, where each is due a refresh anchor (cycles 147,443 and
  147,444). The anchor falls 10 samples after the marked sample, and gaps of 144 cycles give
  delta extensions 3 samples after it and, on carrier 6, also 20 samples after it. The
  backward read starts from the sample before the anchor and must fetch the extension word
  before the anchor's.

Each burst in consecutive cycles goes on at one sample per 9 cycles from 72 samples after its
marked sample, so its window ends at an even pace. A window that ends inside such a run meets
a walker that is catching up on port A, ahead of stage 1's window reads. In a first layout,
whole windows in consecutive cycles broke the 392-cycle bound on the first record by up to 300
cycles with every record on time (run record "Bench: the walker run"). The bench now bounds
such windows from the ports (First record under clustered arrival), and the last segment of
``bursts`` ends windows in this way. No window of this segment ends during such
traffic.

The generator lays the segment out on its own and then joins it to the run, so its west words
are those of a run that starts at vector cycle 0, moved by 30 periods of ``now``. The marks
are found with each carrier's detector running on from its earlier samples in the run. The
west words before cycle 122,880 and the records, host script and counters of the earlier
traffic are as before, apart from the final reads, which come after the last segment, and the
bank count.

A probe copy of ``ring_walker``, with prints and no other change, counted these events:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - Walker segment
     - Rest of the bench
   * - Backward read
     - 10
     - 522
   * - Extension word fetched and subtracted by a backward read
     - 10, in 9 reads
     - 0
   * - Backward read that starts at a sample with a delta extension
     - 2
     - 0
   * - Backward read from the sample before an anchor, with an extension word before it
     - 2
     - 0 (5 without one)
   * - Mark held ahead of the walk
     - 3
     - 0
   * - Held mark taken when the walk reaches it
     - 3 (one with an extension word)
     - 0
   * - Mark taken in the cycle in which the walk decodes its sample
     - 0
     - 0
   * - Time reported unknown
     - 0
     - 0

Every marked time equals its sample's arrival time, and every record leaves on time. Three
scratch copies of the walker, each with one of these branches wrong, fail ``corners`` on the
records of the segment alone and pass the other eleven runs (run record "Bench: the walker
run").

Three more branches are left to the marks segment after it (Marks in the decode cycle, held
marks and unknown times), and the last one to the overwrite segment (Overwritten word after
the marked sample).

The refresh anchors are placed with the walker lap's time base and the measured encoding at a
period boundary (Refresh anchors and a lost walker). The generator models the anchor rule,
stops when an anchor would fall on another sample than planned, and keeps every sample that
could take a refresh anchor at least 3 cycles from the boundary. A change of the walker's cadence
can move the other parts off their branches without a failure, so the counts are taken again
with the probe after any change to ``ring_walker`` or ``ring_mem``.


Marks in the decode cycle, held marks and unknown times
-------------------------------------------------------

Three more cases of the walker are left alone by the rest of the bench: a mark that arrives in
the cycle in which the walk decodes its sample (``mark_now``), a second mark of the carrier
held while the first still waits (``mark1_valid``), and a time reported unknown
(``marked_unknown``). The marks segment of ``corners`` reaches each of them. It
starts at vector cycle 163,840, the next multiple of 4,096 at least 8,500 cycles after the
walker segment's last sample and after its records have surely left, and is laid out on its
own and joined to the run like the walker segment. Carriers 1, 4, 6 and 7 stay silent.

* Carrier 2 sends noise every 9 cycles, pauses for 600 cycles, and from cycle 164,814 sends
  its marked sample and the 31 after it in consecutive cycles. The walker waits at the marked
  sample until the run ends and its extension word is written. The detecting sample follows
  4 cycles after the run, so its mark reaches the walker in the cycle in which the walk
  decodes the marked sample. This alignment was measured on the RTL.
* Carrier 5 pauses in the same way and from cycle 168,285 sends its first burst and the start
  of a second one in consecutive cycles. The second burst begins 8 samples after the first
  window and is detected 265 samples after the first marked sample. Both marks reach the
  walker while it still waits at the first marked sample, the second one with 270 samples
  waiting to be walked. The run ends 8 samples after the second detection, and the rest of
  the second window comes every 20 cycles.
* Carrier 3 follows its marked sample (cycle 188,123) with two samples, each after a silence
  of 4,300 cycles, so both are anchors, and then sends every 9 cycles. When the mark comes,
  the later anchor lies between the marked sample and the walk, so the backward read starts
  at the sample before it, the earlier anchor, and fetches that anchor's extension word. An
  anchor in the range makes the time unknown. The detection falls at cycle 196,993, when
  ``now`` is 400.

The records of carrier 2 and of carrier 5's first burst are checked against the lead measured
on the east port, so a wrong marked time fails the run. Carrier 5's second record and carrier
3's record must be late with a lead of 0, and ``LATE_COUNT`` is read between them.

The second held mark needs a late second record. The second detection comes at least 256
samples after the first marked sample, and the walker trails only while its carrier writes in
every cycle, so those samples arrive in consecutive cycles, at most 480 of them. The second
marked sample then comes at most 447 cycles after the first. The generator ends a carrier's
next window only after its previous record's deadline, 3,776 cycles after the marked sample
(What the model predicts), so the second window spans more than 3,329 cycles. That is over the
2,701 cycles that leave the exit budget of 1,075 cycles before the deadline, and the window is
therefore stretched to 4,340 cycles, past the late margin. The RTL would take an earlier second
window, because the first record leaves 856 cycles after its marked sample, but the model does
not predict exits. A wrong time for the second held mark therefore shows only when the mark is
lost.

After the run the walker catches up 270 samples on port A ahead of stage 1's window reads, so
carrier 5's first record leaves 601 cycles after its window's end. That window end meets an
empty estimator, and the bench judges it under the bound for clustered arrival (First record
under clustered arrival), 672 cycles here. The 392 cycles of an even pace would fail it::

   BENCH FAIL cycle 203581: carrier 5 window ended at 168570 with the estimator empty, and the next record left 601 cycles later, over 392

Under the port rule a backward read reports an unknown time only for a marked sample older than
3,776 cycles (specification, Lag walker and the marked time). Stage 1 takes the burst no sooner
than its window's end, 223 samples after the detection, when the marked sample is over 3,999
cycles old. Fewer than 480 samples follow the window's first word then, so stage 1's live check
passes it, and in ``corners`` it flags only the windows of the overwrite segment and the
wrapped-age segment. The detection is placed just after ``now`` wraps because such a read
computes a time of 0, whose age is then small, so only the unknown flag can make the record
late.

A probe copy of ``ring_walker`` counted these events in the segment:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - Marks segment
     - Rest of the bench
   * - Mark taken in the cycle in which the walk decodes its sample
     - 1
     - 0
   * - Mark held ahead of the walk
     - 2
     - 3
   * - Second mark held while the first waits
     - 1
     - 0
   * - Held mark taken with a second one held
     - 1
     - 0
   * - Backward read
     - 2
     - 532
   * - Backward read from the sample before an anchor, with an extension word before it
     - 1
     - 2
   * - Time reported unknown
     - 1, by a backward read
     - 0

A walk reports an unknown time only once it has lost its count or meets a sample whose
extension word is gone, and neither happens under the port rule, so that case stays
unreached. Every marked time that the bench can check equals its sample's arrival time. Two
scratch copies of the walker, one wrong in the mark taken in its decode cycle and one that
drops the second held mark, fail ``corners`` on the segment's records and pass the other
eleven runs. The two that drop the unknown time pass every run (run record "Bench: held marks,
marks in the decode cycle and unknown times"). The alignment of carrier 2's run rests on the
walker's cadence like the parts above, so the probe is run again after any change to
``ring_walker`` or ``ring_mem``.


Overwritten word after the marked sample
----------------------------------------

The last branch of the walker that the segments above leave alone is a backward read that still
has words to read when a write replaces the word after the marked sample. The read then clears
``back_known``. That word is replaced by the 481st sample after the marked one, at least 3,840
cycles after the first sample after it, and the read has port A in every cycle without a
write once it has seen 64 writes. It therefore starves only while its carrier writes in
consecutive cycles and the replay holds port B for a run that came a pass-through earlier.

The overwrite segment at the end of ``corners`` starts at vector cycle 208,896 and only carrier
1 sends. Its first run of 479 samples in consecutive cycles holds the marked sample (cycle
209,663) as its 448th. The detecting sample follows after a silence of 3,370 cycles, at
213,064, and 4 cycles later a second run of 456 samples starts, 3,852 cycles after the first.
The mark arrives as the second run starts, with 31 words to read. Port B replays the first run
while port A takes the second run's writes, so the read gets neither port until the run ends,
and the run's 449th sample replaces the word after the marked sample. Any 3,840 cycles hold at
most 479 samples of the carrier, and the second run comes 12 cycles later than the port rule
alone allows, so that the model's overrun prediction of 3,856 cycles still accepts every
sample.

The window ends 3,627 cycles after the marked sample, in the band in which the window's span
alone does not tell whether the record is late, and the carrier writes in every cycle from
there to past the deadline. The generator expects the record late for that reason (What the
model predicts), and the bench checks the lead of 0, the late flag and ``LATE_COUNT``, which
is read as 12 before the segment and as 13 at the end. With the span rule alone no layout can
reach the branch, since the window must then end either before the detection can be held back
far enough or after the replay has run out of samples to hold port B with (run record "Bench:
a backward read that loses the word after the marked sample").

The record is late by the age of its marked sample, whatever the walker reports, so the bench
cannot see what the branch does. The walker gives the right time here, flagged unknown, and a
scratch copy that keeps ``back_known`` in the branch passes every run. The burst reaches
stage 1 only after the second run, when 487 samples follow the window's first word, so both
live checks flag the window as well. A probe copy of the walker counts the branch taken at 8 writes
of the segment and nowhere else in the bench. The layout rests on the replay's and the
walker's cadence, so the probe is run again after any change to ``ring_walker``, ``ring_mem``
or ``ring_replay``.


Queue segments
--------------

Three segments after the overwrite segment of ``corners`` keep the west rules with arrival
patterns that the budgets of an even pace do not cover. Each uses one carrier after a quiet
spell that starts on a period boundary of ``now``, and the model expects every record on time.

From cycle 225,280 carrier 4 sends noise at 3.5 Msym/s and one clean burst of 75 symbols.
Its marked sample (cycle 230,130) follows a silence of 2,008 cycles. The replay reads four
entries ahead of its launches, so it reads the window's first word about 2,000 cycles before
that sample's east time, before stage 1 reads the window. No newer sample has overwritten the
start, so the record must leave with late 0 and the lead that the east stream gives. A live
check that compares the start with the replay's read pointer fails it::

   BENCH FAIL cycle 284909: carrier 4 record 6: lead 0 late 1, measured lead 1425

From cycle 246,080 carrier 6 sends 200 noise samples 8 or 9 cycles apart, is silent for 4,000
cycles, sends 480 samples in consecutive cycles from cycle 251,773 and then one every 3,841
cycles, so no 3,840 cycles hold more than 480 of them. Two bursts of amplitude 600 fill the
cluster. The first window is its first 256 samples, the second ends with its 480th, and the
window ends are 224 cycles apart. The carrier's writes hold port A for the whole cluster, so
stage 1 cannot read the first window before the cluster ends, and the second request finds
the first still queued. Both records must leave on time, and ``QUEUE_DROP`` is read as 0 after
the second window's end. A queue of one entry per carrier drops the second request::

   BENCH FAIL cycle 252397: host read 9 of 03c at vector cycle 252367 gave 00000001, expected 00000000 under mask 0000ffff
   BENCH FAIL cycle 284909: carrier 6 sent 6 records, expected 7

Stage 1 can read the first window as soon as the cluster ends, and from then on the request
latency of 15 cycles and the latency budget of 360 cover it. The first record therefore also has
a latest exit in ``records.hex``, 375 cycles after the cluster's last sample (vector cycle
252,627). On the RTL it leaves 298 cycles after that sample. A port A arbitration that serves the
lag walker ahead of the window reads, as in the RTL of c80552c, makes stage 1 wait for the
walker to catch up with the whole cluster first. A scratch copy of the RTL of 744e944 with that
arbitration restored sends the record 776 cycles after the cluster's last sample::

   BENCH FAIL cycle 396291: carrier 6 record 5 left at vector cycle 253028, 401 cycles after its latest exit 252627

The port rule asks for at least 3,360 silent cycles before such a cluster, and after them the
replay also reads the first window's start early. A live check against the read pointer
therefore flags that record late too (measured lead 2,594).

From cycle 270,656 carrier 0 sends its first 357 samples in eight runs of consecutive cycles.
The runs start 0, 474, 792, 1,086, 1,116, 1,338, 1,688 and 1,938 cycles after the first sample
and hold 23, 58, 11, 7, 79, 74, 70 and 35 samples. Over noise of 15 per component, a burst of
amplitude 900 takes samples 128 to 327 and one of 2,000 starts at sample 353. The first burst
is marked at sample 96, and its window ends with sample 351. The second is detected at sample
353 and marked at sample 321, the last of a run. The walker waits at sample 322 for its
extension word, so the backward read of the second mark has no words, and the walker finishes
that mark while the first window's request is still on its way into the queue and has not
taken its time. After a pause of 200 cycles the carrier sends every 9 cycles, or later where
the port rule holds it back, and a third burst is marked at sample 668. All three records must
leave with their exact leads, ``QUEUE_DROP`` is read as 0 after the second and third window
ends, and the carrier is disabled after its last record and east sample. ``STATUS`` read 600
cycles later must have bits 0, 8 and 16 clear. A walker that replaces a finished mark before
its take fails with::

   BENCH FAIL cycle 284909: carrier 0 sent 5 records, expected 8
   BENCH FAIL cycle 283876: host read 13 of 00c at vector cycle 283846 gave 000101fe, expected 00000000 under mask 00010101

The second window ends at cycle 275,627, 3,214 cycles after its marked sample, because the 481
samples from the first marked sample on must span 3,840 cycles. The exit budget of seven
occupancies does not fit before its deadline, so the model expects the record on time by the
budget of an empty estimator (What the model predicts), with 170 cycles to spare. The race in
this segment rests on the walker's cadence and the request's path into the queue, and the
first segment on the replay's read-ahead, so both are run again against an RTL that lacks the
mend after any change to ``ring_walker``, ``ring_replay`` or ``est_queue``.

An RTL whose walker holds a finished mark until its take, whose live check counts the samples
written since the window's start, whose queue holds three entries per carrier and whose window
reads take port A ahead of the walker passes all three segments and the other eleven runs. There
carrier 0's second record leaves 386 cycles after its window's end, and carrier 6's first record
522 cycles after its window's end.


Overwritten window with a wrapped age
-------------------------------------

The segment of ``corners`` before the runs in turn sends a window whose first word has been
overwritten and whose age, taken modulo 65,536, looks young. Stage 3 sees 732 or more samples
after the first word there, which its count modulo 480 takes for a live start.

From cycle 290,816 carrier 1 sends noise at 3.5 Msym/s and a burst of 40 symbols, marked at
cycle 292,524. The window's last sample comes 66,536 cycles after the marked one, at cycle
359,060, and starts a run of 478 samples in consecutive cycles. One more sample comes 100
cycles after the run, at cycle 359,637. From the 480th sample after the marked one on, each
sample repeats the ring word that it overwrites, so the estimates still match the model. Any
3,840 cycles hold at most 479 samples of the carrier. The record must be late with a lead of 0,
and ``LATE_COUNT`` is read as 14 after a ``QUEUE_DROP`` read that waits out the run's stall,
which the exit budget leaves out.

The segment was built to make stage 1's live check the only thing that flags this record late.
Since the lag walker ages every time it holds (specification, Lag walker and the marked time),
the walker flags it by its age long before the request, so a stage 1 live check stuck off
passes here. That mutant is survivor 15 of the sign-off draws on this RTL. Under the port rule
a first word is overwritten only after 480 newer samples, at least 3,840 cycles after it
arrived, and by then the walker or the queue has marked the burst late by its age, so no legal
stream can tell the mutant from the design at the ports.


Runs in turn
------------

The west rules let every carrier send 480 samples in consecutive cycles once in 3,840 cycles,
so all eight can send such runs in turn, and a window that ends early in its carrier's next run
then waits for port A until that run ends. A segment of ``corners`` sends this stream.
Carriers 0 and 1 start afresh first, because the take segment left carrier 0 disabled and the
repeated words of the wrapped-age segment leave carrier 1's detector inside a window that no
sample ends. Both are disabled at cycle 360,694 and enabled at cycle 361,294, which abandons that
window, and from cycle 368,960 they warm up on 128 noise samples at 3.5 Msym/s.

From cycle 373,380 each carrier sends a run of 480 samples 481 or 482 cycles after the previous
carrier's, from carrier 0 to carrier 7, so every carrier sends one run in each period of 3,852
cycles. After four periods each carrier sends the noise of its run's first 200 samples in the
same way. A carrier repeats one run, noise of 20 per component with QPSK bursts of amplitude 700
on run samples 32 to 231 and 264 to 479. The first window of a run is marked at run sample 0 and
ends at sample 255 of the same run. The second is marked at sample 232 and ends at sample 7 of
the carrier's next run, 3,627 cycles after its marked sample, so that run's writes hold port A
past the deadline and the model expects the record late. Such a window is read after the next
run has overwritten its words, and the repeated run keeps those words equal to the model's. The
runs are 12 cycles further apart than the port rule needs, because the model's overrun
prediction counts 3,856 cycles less the four words read ahead. The generator checks every
sample that it appends against the port rule.

All 64 records must leave, the 32 of the first windows on time and the 32 of the second late,
with the lead and late flag that the east stream gives, and ``QUEUE_DROP`` is read as 0 after the
last. The service order and first record checks apply as in every vector run, and the segment's
first window end at an empty estimator (carrier 0) is judged at 1,074 cycles, with its record
leaving after 527. The segment passes on the RTL, whose stage 1 leaves a carrier's bursts waiting
while its ring is in a run of writes. The RTL of 9c2ce6b lets stage 1 take such a burst and wait
on port A until the run ends. Its records of first windows then leave late, and the last first
window of each carrier is read only after the 200 noise samples have overwritten its start, so
its estimates differ from the model's. ``corners`` fails with 39 misses, all in this segment,
among them::

   BENCH FAIL cycle 396291: carrier 0 record 10: late 1, the model expects 0
   BENCH FAIL cycle 396291: carrier 0 record 14 is 1000000f3c90f00a, the model gives 0000000f94d64040 (mask e000ffffffffffff)
   BENCH FAIL cycle 396291: carrier 7 record (marked cycle 376779) left at 377953, before the record of carrier 0 (marked cycle 373641, window end 377268)
   BENCH FAIL cycle 396307: 70 late records, the model expects 46

That RTL drops no request in this stream, and none with 16 periods either, so the segment shows
the held stage 1 through late records and wrong estimates, not through ``QUEUE_DROP``. The
specification's stay bound (Record deadline) does not cover this stream, so the segment shows
one such stream that keeps every request, not that all of them do.


Long silences in a window
-------------------------

The interface chapter lets a carrier fall silent for any length of time, and a record whose
lead is below 64 cycles must carry the late flag. Ages are taken modulo 65,536, so a window that
spans a silence of about 65,536 cycles can make an old marked sample look young. The
long-silence segment of ``corners`` starts at vector cycle 401,728. Carrier 3 sends noise of 25
per component at 3.5 Msym/s with five bursts of 75 symbols at amplitude 700, marked at its
samples 266, 1,068, 1,870, 2,670 and 3,468, and falls silent four times:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - After sample
     - Cycles without a sample
     - Where
   * - 50
     - 65,535
     - Before the first window
   * - 1,137
     - 65,536
     - In the second window, after its detecting sample (1,100)
   * - 2,697
     - 65,535
     - In the fourth window, between its marked sample and its detecting sample (2,702)
   * - 3,508
     - 61,440
     - In the fifth window, after its detecting sample

The second, fourth and fifth records must be late with a lead of 0, and the first and third
must leave on time with their exact leads, so a design that flags everything late fails too.
The RTL of 744e944 sends the second and fourth records with late 0 and a lead of 1,451, which
is 3,840 less their age modulo 65,536. The LATE_COUNT reads after them are one and two short::

   BENCH FAIL cycle 949013: carrier 3 record 16: lead 1451 late 0, measured lead -64085 is under 64
   BENCH FAIL cycle 949013: carrier 3 record 16: late 0, the model expects 1
   BENCH FAIL cycle 949013: carrier 3 record 18: lead 1451 late 0, measured lead -64085 is under 64
   BENCH FAIL cycle 544805: host read 21 of 038 at vector cycle 544776 gave 0000002e, expected 0000002f under mask 0000ffff

The fifth record is late on that RTL as well, since its age modulo 65,536 is well over 3,776.


Pairs of samples
----------------

A carrier may send two samples in consecutive cycles and then leave port A free for six cycles.
From vector cycle 704,832 carrier 5 sends 480 samples as a pair of consecutive cycles every 8
cycles, is silent until 3,848 cycles after its first pair, sends 480 more in the same way, and
is silent for at least 4,200 cycles. This repeats eight times, each time one cycle later in the
cycle of eight, so every phase of the pairs against the estimator's sweep comes once. In each
repetition samples 380 to 679 hold a burst of amplitude 700 over noise of 20 per component. It is
marked at sample 348 in the first phase of pairs, and its window ends with sample 603, the 124th
of the second phase, 2,945 cycles after the marked sample. Each record must leave on time and
within 375 cycles of its window's last sample (specification, Record deadline: 15 cycles into the
queue and the latency budget of 360), which ``records.hex`` gives as a latest exit.

On the RTL of 744e944 seven records leave 338 to 346 cycles after their window's end. The first
repetition, with its pairs on vector cycles 0 and 1 modulo 8, waits for the sweep until the
pairs end. Its record leaves 1,719 cycles after its window's end, late, with the estimates of a
window that had been overwritten::

   BENCH FAIL cycle 949013: carrier 5 record 15: late 1, the model expects 0
   BENCH FAIL cycle 949013: carrier 5 record 15 left at vector cycle 710888, 1344 cycles after its latest exit 709544
   BENCH FAIL cycle 949013: carrier 5 window ended at 709198 with the estimator empty, and the next record left 1719 cycles later, over 471


Clusters in seven of eight cycles
---------------------------------

A cluster whose carrier leaves one cycle in eight without a write, just before that carrier's
scan cycle, is not seen as a run by a sweep that looks only at the two cycles before the scan.
Stage 1 then takes its burst and waits on port A for most of the cluster, and every other burst
waits behind it. Two segments of ``corners`` send such clusters.

The hold segment starts at vector cycle 790,848 and repeats eight times, 10,240 cycles apart. In
each repetition carrier 6 sends 160 noise samples every 9 cycles, and from 5,504 cycles after the
repetition's start 480 samples in seven of every eight cycles. The free cycle moves one cycle
later in each repetition. A burst on samples 160 to 359 is marked before the silence, so its
window ends with the cluster's 224th sample and its record is late. The cluster's last 32 samples
repeat the ring words that they overwrite, so a window read after the cluster still finds its
own values. Carrier 7 sends one sample every 9 cycles, moved to the cluster's free cycles while
the cluster lasts, and its window ends 49 cycles after carrier 6's. A stage 1 that passes over
carrier 6 takes carrier 7's burst at once, so carrier 7's record must leave on time and within
375 cycles of its window's last sample. On the RTL of 744e944 it does so 77 to 83 cycles inside
that bound in six phases. With the free cycle on vector cycles 0 and 1 modulo 8, stage 1 takes carrier 6's
burst and carrier 7's record leaves 574 and 575 cycles after its window's end::

   BENCH FAIL cycle 949013: carrier 7 record 14 left at vector cycle 797230, 199 cycles after its latest exit 797031
   BENCH FAIL cycle 949013: carrier 7 record 15 left at vector cycle 807472, 200 cycles after its latest exit 807272

The clusters segment is the last of ``corners`` and starts at vector cycle 880,642. Every carrier
sends lone samples from 100 cycles after the start, the carriers in turn and never one carrier in two
consecutive cycles, at most 40 of a carrier in any 3,941 cycles. From 35,755 cycles after the start, 47
clusters of 440 samples follow in carrier order, each in the cycles other than its carrier's free
phase, which is vector cycle 4 modulo 8 for carriers 0 to 3 and 0 modulo 8 for carriers 4 to 7.
Every carrier keeps the port rule. Each carrier's values are 128 noise samples and then a pattern
of 480 samples that repeats, with two bursts of 200 samples at amplitude 600 over noise of 20 per
component, so a window read after it has been overwritten still finds its own values. All 87
records must leave, and ``QUEUE_DROP`` is read as 0 after the last.

The cluster starts are those at which the review's stream simulation of the RTL of 744e944 found
stage 1 about to take a burst of that carrier, 30 cycles later. That simulation counts its cycles
2 cycles behind ours against the sweep. With the segment moved by 2 or 3 cycles the bench sees
the drops, and with 0, 1 or 4 to 7 cycles it does not, so the segment rests on that RTL's timing.
A design that holds stage 1 for most of each cluster in another way may pass it. The RTL of
744e944 drops ten requests::

   BENCH FAIL cycle 948030: host read 34 of 03c at vector cycle 948001 gave 0000000a, expected 00000000 under mask 0000ffff
   BENCH FAIL cycle 949013: carrier 0 sent 25 records, expected 27
   BENCH FAIL cycle 949013: carrier 0 window ended at 916424 with the estimator empty, and the next record left 1138 cycles later, over 905

Whether a record of this segment is late depends on the estimator's timing, which the model does
not follow. The generator therefore gives these records a lead field of 0xFFF, and the bench
takes their late flag from the lead that it measures on the east port, still checking that the
flag and the lead agree with it. The final ``LATE_COUNT`` host read is left unchecked, and the
bench's own count at the end compares ``LATE_COUNT`` with the late records seen.


Runs that meet their own replay
-------------------------------

A run of one carrier in consecutive cycles that meets the replay of the carrier's samples of
3,840 cycles before shuts that carrier's ring out of both ports. It may hold up the carrier's
own burst, but every other burst whose window spans no silence must still get its record at
least 64 cycles ahead of its first sample (requirements, and specification, Record deadline).
The three own-run segments of ``low_rate`` send such a run on carrier 7 while the other seven
carriers end their windows at 2.8 Msym/s. The first two follow the two slots, and the third
follows the parked-hold segments (see Stage 3 held in turn with both places taken). Each segment starts after a quiet
spell on a period boundary of ``now``, and its cycle 0 is carrier 7's first sample.

* Carrier 7 sends 447 samples in cycles 0 to 446, one lone sample that ends its window, and
  479 samples in consecutive cycles, all over noise of 20 per component. A burst of amplitude
  646 on its samples 224 to 447 is marked at sample 192, so the window is the last 255 samples
  of the first run and the lone sample.
* The other carriers send one sample every 10.27 cycles, from about 3,300 cycles before cycle
  0, and none while carrier 7's runs hold the west port. Each carries a burst of 400 samples
  at amplitude 540 to 852 over the same noise, and their windows end in seven consecutive
  cycles, 2,618 cycles after their marked samples.

.. list-table::
   :header-rows: 1
   :widths: 10 11 12 14 53

   * - Segment
     - Lone sample
     - Second run
     - Other windows end
     - On the RTL of 5497edc
   * - 1
     - 3,805
     - 3,843 to 4,321
     - 3,831 to 3,837
     - Stage 1 takes carrier 7's window 20 cycles after the lone sample, reads about 20
       words and waits until the replay of the first run ends, so its last read comes 505
       cycles after the take. Leads 428, 348, 269, 191, 110, 0 and 0.
   * - 2
     - 3,805
     - 3,862 to 4,340
     - 3,831 to 3,837
     - The run reaches port A after about 40 of stage 1's 64 reads. Leads 445, 365, 286, 208,
       127, 0 and 0.
   * - 3
     - 3,645
     - 3,850 to 4,328
     - 3,680 to 3,686
     - Stage 1 reads carrier 7's window from a quiet ring (cycles 3,665 to 3,735). Stage 3
       takes it at 3,837 as the replay of the first run starts and gets its first word at
       4,290, 453 cycles later against 7 to 10 for a burst that is not held, while stage 1
       stalls behind the full FFT. Leads 427, 347, 269, 191, 110, 0 and 0.

On the RTL of 665c6a6 a stage that gets no word for 16 cycles while the ring runs gives the
burst back, and the seven records leave with leads of 417 to 865 cycles in the three segments.

The second run overwrites
carrier 7's window before any design can read it, so it repeats the 64 words that the
estimator reads (from the marked sample plus the timing phase, stride 4). Its other samples
carry a burst, which keeps the detector from closing the window and opening another. Carrier
7's record is expected late in the first two segments by the port rule of What the model
predicts. In the third, 64 free cycles remain before its deadline, so the bench takes its
late flag from the measured lead, and that segment follows every segment with a late record,
after the ``LATE_COUNT`` reads that count them. Only the give-back and retake segments come
after it.

Every record of the other seven must leave with late 0 and a lead of at least 64 cycles,
every burst must get its record, and ``QUEUE_DROP`` is read as 0 after each segment. The
checks rest on leads, flags, counts and drops, not on exit cycles, so a design whose records
leave some hundreds of cycles earlier or later is judged the same way. A stage 1 that passes
over carrier 7 while its ring is shut sends the seven records first, which the service order
check allows. The RTL of 5497edc fails with::

   BENCH FAIL cycle 53552: host read 3 of 038 at vector cycle 53523 gave 00000004, expected 00000002 under mask 0000ffff
   BENCH FAIL cycle 108679: carrier 5 record 2: late 1, the model expects 0
   BENCH FAIL cycle 108679: carrier 5 record 3: late 1, the model expects 0
   BENCH FAIL cycle 108679: carrier 5 record 9: late 1, the model expects 0
   BENCH FAIL cycle 108679: carrier 6 record 2: late 1, the model expects 0
   BENCH FAIL cycle 108679: carrier 6 record 3: late 1, the model expects 0
   BENCH FAIL cycle 108679: carrier 6 record 9: late 1, the model expects 0
   BENCH FAIL cycle 108697: 41 late records, the model expects 34 and 1 more by their leads

The ``LATE_COUNT`` read in the second segment counts the two late records of carriers 5 and 6
from the first.

The second and third layouts rest on the stage timing of the RTL of 5497edc, probed in a
scratch copy (``est_top`` takes, window words and ``est_derot`` takes). When stage 1 or stage 3
changes its latency, the second run may meet the window at another point, and the layouts are
probed again.


Runs that start just after a window ends
----------------------------------------

A run that meets the replay of its carrier's run of one period before shuts the ring out of
both ports, so a stage that has just taken one of that carrier's bursts gets no word until the
run ends or the stage gives the burst back (specification, Estimator). The closing-run segment
of ``low_rate`` makes stage 1 take such a burst just before the run, for every carrier in turn.
It starts at vector cycle 65,536, and from cycle 65,856 the eight carriers send runs of 420
samples in consecutive cycles, carrier 0 first and each carrier 481 cycles after the one
before. Every carrier sends one run in each period of 3,852 cycles for four periods, and then
a last run of 224 noise samples.

* A carrier's window is marked at sample 224 of its run and ends with a lone sample 45 cycles
  before its next run. The request comes 30 cycles before that run, which meets the replay of
  the run before, so the record is late by the port rule of What the model predicts.
* A carrier sends exactly 480 samples in each period: its run, 59 samples in the gap before
  the run of the carrier four places on, and the lone sample. All periods carry the same values
  from sample 224 on, so a window that the next run overwrites still reads its own words. The
  last run stops short of those words.
* In the first period each run also carries a burst on its samples 32 to 223, marked at run
  sample 0, whose window ends inside the run. Its record must leave on time.

Bursts are QPSK at amplitude 700 over noise of 20 per component. All 40 records must leave, the
8 of the first period with late 0 and a lead of at least 64 cycles, and the 32 that a lone
sample closes late with a lead of 0. ``QUEUE_DROP`` is read as 0 after the last, and the
service order and first record checks apply as in every vector run. Probed in a scratch copy
of the testbench (``est_top`` takes and give-backs, and the records):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Of the 32 closed windows
     - RTL of 5497edc
     - RTL of 665c6a6
   * - Taken from 20 cycles before to 13 after the run's start
     - 22, each holding stage 1 until its run ends (the next take follows 463 to 922
       cycles later)
     - 20, each given back 17 to 49 cycles after the take and taken again as its run ends
   * - Exit less request
     - 544 to 1,128 cycles, 14 over 1,100
     - 547 to 742 cycles
   * - Queue drops
     - 0
     - 0

The records of the first period leave with leads of 3,113 to 3,123 on both RTLs, and no record
closed by a lone sample leaves on time. The RTL of 5497edc passes the segment, because no
other burst waits while stage 1 is held, so the segment shows the hold through stays, not
through late records or drops. Both RTLs read the segment's windows with the model's values.


Both parking places taken
-------------------------

Stage 3 parks a burst whose ring runs, either by giving it back after 16 cycles without a word
or, when the result comes up while the ring already runs, without a read (specification,
Estimator). On 665c6a6 it had two parking places, and with both taken it could not give a
burst back, so a started burst whose ring then ran held stage 3 until the run ended. The
parking segment of ``low_rate`` builds that state. Since 9992ff8 stage 3 parks its bursts in
their queue entries and has no places to run out of, so on that RTL the segment checks that
four bursts parked and given back in turn leave on time. It starts at vector cycle 94,208, after the closing-run segment
and before the parked-hold segments.

* Carrier 1 ends a window at cycle 98,328, and carriers 3, 6 and 4 end theirs 3, 6 and 9 cycles
  later. The windows come at 3.5 Msym/s and carry bursts of 224 samples at amplitude 600 to 800
  over noise of 20 per component. Carrier 1's record is still in the estimator when the other
  windows end, so the first record bound applies at carrier 1's window end alone.
* From cycle 98,518 carriers 3 and 6 send 139 samples each in turn, carrier 3 in the even
  cycles and carrier 6 in the odd ones, up to cycle 98,795. From cycle 98,796 carrier 4 sends
  150 samples in consecutive cycles. From cycle 98,961 carrier 3 sends 40 more samples, one
  every other cycle, so that its ring still runs when stage 3 has finished carrier 4.
* Each of the three sent the same pattern 3,840 cycles before, so port B replays the earlier
  samples in the cycles in which the new ones take port A, and the ring runs. Each carrier
  sends at most 456 samples in any 3,840 cycles, and the samples after a window overwrite none
  of its words.

On the RTL of 665c6a6 a scratch copy that prints the takes of ``est_fetch`` and ``est_derot``,
their give-backs, stashes and restarts and the ``running`` flags showed the following, in
vector cycles to within one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - 98,439 to 98,700
     - Stage 1 reads carrier 3's window from 98,439, carrier 6's from 98,511 and carrier 4's
       from 98,626. Rings 3 and 6 run from 98,544.
   * - 98,650
     - Stage 3 parks carrier 3's result in place 0 without a read.
   * - 98,726
     - Stage 3 parks carrier 6's result in place 1, and both places are taken.
   * - 98,791
     - Stage 3 starts carrier 4's result, whose ring is quiet.
   * - 98,834 to 98,956
     - Ring 4 runs from 98,816. Stage 3 has had no word for 16 cycles in each of these 123
       cycles and, with both places taken, does not give the burst back.
   * - 99,005 to 99,150
     - Carrier 4's last word comes at 99,005. Ring 3 runs again from 98,987 to 99,051, so stage
       3 restarts carrier 6 from place 1 at 99,006, and carrier 3 from place 0 at 99,079.

All four records must leave with late 0 and a lead of at least 64 cycles, and ``QUEUE_DROP`` is
read as 0 after them. Carrier 4's record leaves ahead of the older bursts of carriers 3 and 6,
and carrier 6's ahead of carrier 3's, which the service order check allows because their rings
were shut out of both ports. With the segment, ``low_rate`` prints 24 such pairs, against 21
without it.

A scratch copy of the RTL in which ``est_derot`` takes its places as never full gives carrier 4's
burst back at 98,834 with both places taken. Place 1 then takes carrier 3's burst from place 0,
carrier 6's burst is lost, and ``low_rate`` fails::

   BENCH FAIL cycle 121827: host read 19 of 02c at vector cycle 121798 gave 80000053, expected 80000054 under mask c0ff01ff
   BENCH FAIL cycle 125063: carrier 6 sent 10 records, expected 11
   BENCH FAIL cycle 125063: carrier 6 record 9 is d00008718c2e4030, the model gives c0000870d0734030 (mask e000ffffffffffff)
   BENCH FAIL cycle 125063: carrier 6 record 9: late 1, the model expects 0
   BENCH FAIL run low_rate: 11 failures

The same copy passes ``low_rate`` without the segment. So does a copy that restarts place 1
with place 0's coarse offset, which fails the segment with::

   BENCH FAIL cycle 125063: carrier 6 record 9 is c3cd087fd0bc6013, the model gives c0000870d0734030 (mask e000ffffffffffff)

The bench cannot see the parking places, so a pass showed the state only on the stage timing
probed on 665c6a6, where stage 3 took carrier 4's result 5 cycles before its run started.


Stage 3 held in turn with both places taken
-------------------------------------------

On 665c6a6, once both parking places were taken, a burst that stage 3 started from a quiet ring
held stage 3 for as long as that ring then ran (Both parking places taken). A parked burst
restarted only in a cycle in which its own ring was quiet. So two carriers that ran briefly
each time stage 3 came free kept both places taken, and the other carriers could hold stage 3
one after another.
The two parked-hold segments of ``low_rate`` build this behind eight simultaneous windows, with
five holds at 3.5 Msym/s and three at 2.8 Msym/s. They follow the parking segment and start at
vector cycles 110,592 and 131,072. Below, W is the first window end, 7,000 cycles into the
segment (117,592 and 138,072).

* Every carrier sends 150 noise samples from cycle 320 of the segment, one every 8 cycles, and
  then a window of 256 samples at the segment's rate that ends at W + 3c for carrier c. A
  window's first 32 samples are noise and its last 224 a burst at amplitude 600 to 800, so the
  marked sample is the window's first. A window spans 2,095 cycles at 3.5 Msym/s and 2,618 at
  2.8 Msym/s. Noise is 20 per component.
* After its window each carrier sends the pattern of the table below. It sent the same
  pattern exactly 3,840 cycles earlier, before its window, so its ring runs while it sends.
* Each carrier ends with 8 samples from W + 3,000.

.. list-table:: Patterns after the windows, in cycles from W
   :header-rows: 1
   :widths: 12 48 40

   * - Carrier
     - 3.5 Msym/s
     - 2.8 Msym/s
   * - 0
     - 112 samples in every other cycle from 150, then 15 in every other cycle from 602, 870,
       1,131 and 1,392
     - the same up to the spell from 870
   * - 1
     - as carrier 0, one cycle later
     - as carrier 0, one cycle later
   * - 2, 3, 4
     - 200 samples in consecutive cycles from 377, 632 and 900
     - the same
   * - 5, 6
     - 200 samples in consecutive cycles from 1,161 and 1,422
     - none
   * - 7
     - none
     - none

No carrier sends more than 456 samples in any 3,840 cycles, and the generator stops on a
layout that breaks the port rule. The model accepts both streams without an overrun and
expects every record on time, since even the 2,618-cycle window leaves the 1,075 cycles of the
exit budget before the deadline (What the model predicts). Each record carries its deadline
(marked cycle plus 3,776) as its latest exit. The lead and late flag checks, the service
order and first record bounds apply as in every vector run, and ``QUEUE_DROP`` is read as 0
after each segment.

On the RTL of 665c6a6 the printing copy of Both parking places taken showed the following, in
cycles from W, converted from simulation time to within a cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage 3
     - 3.5 Msym/s
     - 2.8 Msym/s
   * - parks carrier 0's result in place 0
     - 214
     - 214
   * - parks carrier 1's result in place 1
     - 288
     - 288
   * - held by carriers 2, 3, 4 (start to last word)
     - 360 to 623, 624 to 886, 887 to 1,152
     - 358 to 621, 622 to 884, 885 to 1,150
   * - held by carriers 5, 6
     - 1,153 to 1,417, 1,418 to 1,681
     - none
   * - restarts carrier 0 from place 0
     - 1,682
     - 1,151

In each hold stage 3 waited with both places taken for about 175 cycles, until the run ended.
The records of carriers 0, 1, 6 and 7 at 3.5 Msym/s and of carriers 0, 1 and 4 to 7 at
2.8 Msym/s left late, and ``low_rate`` failed with 27 failures. The first lines of each
segment were::

   BENCH FAIL cycle 166023: carrier 1 record 10 left at vector cycle 119532, 256 cycles after its latest exit 119276
   BENCH FAIL cycle 166023: carrier 1 record 11 left at vector cycle 139628, 395 cycles after its latest exit 139233
   BENCH FAIL cycle 166023: carrier 7 record (marked cycle 115548) left at 119487, before the record of carrier 1 (marked cycle 115529, window end 117624)
   BENCH FAIL cycle 166023: carrier 0 window ended at 117621 with the estimator empty, and the next record left 661 cycles later, over 582
   BENCH FAIL cycle 166040: 45 late records, the model expects 34 and 1 more by their leads

The service order and first record lines count bench cycles, 29 more than vector cycles.
``QUEUE_DROP`` read 0. The RTL of 9992ff8, which parks stage 3's bursts in their queue entries,
passes both segments. Its tightest record is carrier 1's at 2.8 Msym/s, 78 cycles inside its
deadline, and the first record after carrier 0's window end leaves 24 cycles inside the bound
of 582.

The holds rest on the stage timing of 665c6a6. The spells of carriers 0 and 1 cover W + 602 to
630, 870 to 898, 1,131 to 1,159 and 1,392 to 1,420, and the holds before them end at 623, 886,
1,152 and 1,417. The holds thus end 3 to 12 cycles before a spell's last sample, and a delay of
that order in stage 1, 2 or 3 lets a parked burst restart and ends the chain. On 9992ff8 a
pass shows only that the records meet their deadlines on these streams.

Give-backs one after another
----------------------------

A stage that gets no word for 16 cycles while its ring runs gives the burst back
(specification, Estimator). On the RTL of 9992ff8 the stage then let the rest of its 64-word
window pass as empty steps, so each give-back cost about a whole window read (82 to 89 cycles). The
give-back segment of ``low_rate`` makes seven carriers' runs meet their replay one after another
while the estimator reads eight windows at about 2.8 Msym/s, so these costs add up ahead of the
last records. The run holds the segment in three layouts, one after the other behind the third
own-run segment, which differ in the symbol rate and in the second runs of carriers 2 to 6
(table below). Within a layout, T is the cycle of carrier 0's last window sample, and c is the
carrier.

* Every carrier sends noise at one sample per 8 cycles in cycles T - 5,698 + c + 8j, carriers
  0 to 6 up to T - 3,874 and carrier 7 up to T - 3,643.
* Carriers 0 to 6 send a first run of noise in consecutive cycles, 3,840 cycles before their
  second run. Carrier 0's run skips the one cycle that holds a sample of carrier 7.
* Each carrier then sends 296 samples at the layout's rate, the last in cycle T + 3c. The
  last 256 form the window, and a QPSK burst of 100 symbols at amplitude 500 to 900, cut at the
  window's end, is placed so that the marked sample is the window's first. A sample that meets
  another carrier's goes a cycle later.
* Each of carriers 0 to 6 sends a second run of the same length as its first, so its writes
  hold port A while the replay of the first run holds port B. Carrier 0 sends 30 samples from
  T + 190, carrier 1 30 samples from T + 265, and carriers 2 to 6 60 samples each, at an even
  spacing from the cycle in the table.

.. list-table:: Layouts of the give-back segment
   :header-rows: 1
   :widths: 14 14 14 12 22 24

   * - Rate (Msym/s)
     - Segment from
     - T
     - Sample every
     - Windows marked
     - Second runs of carriers 2 to 6
   * - 2.807
     - 172,032
     - 178,050
     - 10.24 cycles
     - T - 2,612 to T - 2,589
     - T + 363, then every 89 cycles
   * - 2.82
     - 188,416
     - 194,434
     - 10.20 cycles
     - T - 2,600 to T - 2,577
     - T + 361, then every 89 cycles
   * - 2.83
     - 204,800
     - 210,818
     - 10.16 cycles
     - T - 2,591 to T - 2,569
     - T + 359, then every 88 cycles

Noise is 20 per component, and no carrier sends more than 402 samples in any 3,840 cycles. The
model expects every record on time, since no window spans more than 2,612 cycles, which leaves
the 1,075 cycles of the exit budget before the deadline (What the model predicts). Each record carries
its deadline (marked cycle plus 3,776) as its latest exit, and ``QUEUE_DROP`` is read as 0 after
the last record of each layout. The lead and late flag checks, the service order and the first
record bound apply as in every vector run.

The runs were placed against the stage timing of 9992ff8. There the records leave in the same
order in all three layouts, as below. Exits are in cycles from T, and the lead is the cycles
from the exit to the marked sample's east cycle (marked cycle plus 3,840). A record whose lead
is under 64 is late.

.. list-table:: Records of the give-back segment on 9992ff8
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Carrier
     - 0
     - 1
     - 7
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Exit at 2.807
     - 335
     - 409
     - 919
     - 992
     - 1,064
     - 1,139
     - 1,213
     - 1,286
   * - Lead at 2.807
     - 893
     - 822
     - 332
     - 242
     - 173
     - 101
     - 30
     - -40
   * - Exit at 2.82
     - 335
     - 409
     - 917
     - 990
     - 1,062
     - 1,137
     - 1,211
     - 1,284
   * - Lead at 2.82
     - 905
     - 834
     - 346
     - 256
     - 187
     - 115
     - 44
     - -26
   * - Exit at 2.83
     - 335
     - 409
     - 886
     - 959
     - 1,031
     - 1,106
     - 1,180
     - 1,253
   * - Lead at 2.83
     - 914
     - 843
     - 385
     - 296
     - 227
     - 155
     - 84
     - 14

At 2.807 Msym/s carriers 5 and 6 leave 34 and 104 cycles after their deadlines, at 2.82 Msym/s
20 and 90 cycles after them, and at 2.83 Msym/s carrier 6 leaves 50 cycles after its deadline.
Each layout thus fails on its own, and ``low_rate`` fails with::

   BENCH FAIL cycle 215522: carrier 5 record 12 of segment give_backs: late 1, the model expects 0
   BENCH FAIL cycle 215522: carrier 5 record 12 of segment give_backs left at vector cycle 179263, 34 cycles after its latest exit 179229
   BENCH FAIL cycle 215522: carrier 5 record 13 of segment give_backs: late 1, the model expects 0
   BENCH FAIL cycle 215522: carrier 5 record 13 of segment give_backs left at vector cycle 195645, 20 cycles after its latest exit 195625
   BENCH FAIL cycle 215522: carrier 6 record 13 of segment give_backs: late 1, the model expects 0
   BENCH FAIL cycle 215522: carrier 6 record 13 of segment give_backs left at vector cycle 179336, 104 cycles after its latest exit 179232
   BENCH FAIL cycle 215522: carrier 6 record 14 of segment give_backs: late 1, the model expects 0
   BENCH FAIL cycle 215522: carrier 6 record 14 of segment give_backs left at vector cycle 195718, 90 cycles after its latest exit 195628
   BENCH FAIL cycle 215522: carrier 6 record 15 of segment give_backs: late 1, the model expects 0
   BENCH FAIL cycle 215522: carrier 6 record 15 of segment give_backs left at vector cycle 212071, 50 cycles after its latest exit 212021
   BENCH FAIL cycle 215539: 40 late records, the model expects 34 and 1 more by their leads

``QUEUE_DROP`` reads 0 in all three layouts. The segment passes only when all 24 records leave
at least 64 cycles ahead of their bursts with late 0. The placement rests on the stage timing of
9992ff8, so a change that moves stage 1 or stage 3 by some tens of cycles can let a run miss the
window read it was placed against, and the segment then shows less. The faster rates shorten
the windows and so move the deadlines later against T, by 12 cycles at 2.82 Msym/s and by 21 at
2.83 Msym/s. At 2.83 Msym/s the records from carrier 7's on also leave 33 cycles sooner than at
2.807 Msym/s. The runs are then placed again from the record exits that the bench prints as
latest exits.

On the RTL of d226da5, where a give-back before the 32nd word drops the words read and a stage
waits for the run from the 32nd word on, all 24 records leave with late 0, the closest (carrier
6 in each layout) 89, 103 and 118 cycles inside their deadlines. In the 2.807 Msym/s layout
stage 3 gives back three bursts before the 32nd word and waits out two runs, so the segment
reaches the restart of stage 3's counts and the wait but not a wait that runs out (run record
rtl_fix_7). The other two layouts were not traced.


Give-backs late in a window and rewinds in a row
------------------------------------------------

From word 32 on, stage 1 and stage 3 wait up to 64 cycles without a word before they give a
burst back (specification, Estimator). Stage 3 then lets the rest of the window pass as empty
words and drops the result as void. Before word 32 a give-back of stage 1 rewinds the FFT, and
its first stage keeps an offset of the previous frame's differences still unread, which
saturates at 32 when two rewinds follow each other without a frame reaching its second half.
Until the retake segment of ``low_rate`` no run of the bench reached the stage 3 half of this,
nor the saturation. The segment starts at vector cycle 221,184, after the give-back segment.
W is carrier 3's window end at cycle 226,504, and every other carrier is silent.

* Carrier 3 sends noise at one sample per 8 cycles from W - 5,000 to W - 3,900, then three runs
  of noise in consecutive cycles, then 296 samples at 3.5 Msym/s whose last 256 form the
  window. A QPSK burst of 100 symbols at amplitude 700, cut at the window's end, is placed so
  that the marked sample is the window's first (cycle 224,409).
* After the window it sends three more runs, each 3,840 cycles after the run of the same
  length before the window, so that its writes hold port A while the replay of the earlier run
  holds port B. The runs are 40 samples from W + 38, 40 samples from W + 110 and 90 samples from
  W + 368.

Noise is 20 per component, and the carrier sends at most 466 samples in any 3,840 cycles. The
window ends at an idle estimator, so the FFT holds no unfinished burst and no flush frame
follows the first rewind. We placed the runs against the stage timing of d226da5, probed in a
scratch copy of the RTL with prints in ``est_fetch``, ``est_derot`` and the FFT's first stage,
in vector cycles to within one cycle.

.. list-table:: Stage events of the retake segment on d226da5
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - W + 28
     - Stage 1 takes the burst.
   * - W + 66
     - Stage 1 gives it back after 16 words, and the FFT is rewound with an offset of 16.
   * - W + 91
     - Stage 1 takes it again once the first run has ended.
   * - W + 138
     - Stage 1 gives it back after 24 words. The offset would reach 40 and is held at 32.
   * - W + 164 to W + 234
     - Stage 1 takes it a third time and reads the whole window, and a flush frame follows.
   * - W + 328
     - Stage 3 starts the burst and has its 32nd word 39 cycles later.
   * - W + 381 to W + 444
     - The third run holds both ports from word 46 on, and stage 3 gives the burst back after
       64 cycles without a word.
   * - W + 463
     - The rest of the window has passed as empty words, the void result is dropped, and stage
       3 restarts the parked burst.
   * - W + 535
     - Stage 3 has the restarted window's last word.

The record must leave with late 0 and a lead of at least 64 cycles, and it carries its deadline
(marked cycle plus 3,776) as its latest exit. On d226da5 it leaves at cycle 227,076, 1,109
cycles inside that deadline. ``QUEUE_DROP`` is read as 0 after it, and the fields must equal the
model's. The window ends at an empty estimator, so the first record bound applies. The bench
derives it from the runs, 626 cycles, and the record leaves 572 cycles after the window's end.

A scratch copy of d226da5 whose ``est_derot`` never marks a result void sends the flushed
window's result as carrier 3's record, and ``low_rate`` fails with::

   BENCH FAIL cycle 230895: carrier 3 record 16 of segment retakes is 64dd1090d8ce403f, the model gives 60001090dcce403f (mask e000ffffffffffff)
   BENCH FAIL run low_rate: 1 failures

The other eleven runs pass on that copy, as they reach no void flush.

The runs move with the stage timing. A change of some ten cycles in stage 1 can let the second
give-back come after word 32 or the two counts add up to less than 32, and a change in stages 1
to 3 can move the third run out of stage 3's second half. The layout is then probed again.


First record under clustered arrival
------------------------------------

The 392 cycles of What the model predicts rest on budgets that assume each carrier's samples
come at an even pace (specification, Estimator). A carrier that sends in consecutive cycles
holds its own ring's ports instead. Its writes take port A in every cycle, its lag walker can
fall behind and catch up on port A ahead of stage 1's window reads, and the replay of such a
run 3,840 cycles later takes port B from stage 3's reads. No other ring is touched. The bench
therefore keeps 392 cycles for a window end only where every carrier that stage 1 may take
first keeps an even pace, and otherwise derives the bound from the west traffic that it
drives.

A carrier keeps an even pace when no stretch of its samples, from 4,240 cycles before the
window's end to 400 cycles after it, holds more than one sample over what an exact pace of
3.5 Msym/s (one sample every 8.21 cycles) would put into it. The channelizer's arrival in
``workload``, ``two_carriers``, ``enable``, ``frames`` and the first two slots of ``low_rate``
keeps it. The round
robin of ``irregular`` sends each carrier every 8 cycles, which is faster, and so are its
random gaps.

Only the ring ports depend on the arrival pattern. The 360-cycle latency budget holds the 85
cycles that stage 1's 64 window reads take while port A gives one write and one walker read
per sample, and the 73 cycles of stage 3's reads while port B gives 12% to the replay
(specification, Estimator). The other 275 cycles cover the FFT, stage 3's arithmetic and the
record, and they do not wait for a port. For a window that ends in cycle W the record
therefore leaves by

.. code-block:: text

   F + 275 + B,   stage 1 starting by S = max(W, R) + 32

where R is the cycle by which the walker has surely timed the marked sample, F the cycle of
stage 1's last window read for a start in cycle S, and B the port B cycles that the replay
takes from stage 3's reads beyond the 73 of the budget. The bench takes the larger of this
and 392 cycles.

F and R follow from the port rules of the specification (Capture rings, Lag walker and the
marked time), which the bench applies to the carrier's accepted samples from its first one:

* Port A serves a sample write, then an extension write in the next cycle without a sample
  write, then the walker, then stage 1. A sample has an extension entry when it follows a gap
  of more than 127 cycles or is the carrier's first.
* The walker reads when 8 samples wait, or when one waits and no sample has been written for
  8 cycles. It reads on port B while writes hold port A, unless the replay or stage 3 has port
  B. It reads a sample with an extension entry only once the entry has been written and
  fetched.
* A mark asks for a backward read of the samples from the one after the marked sample to the
  newest, with two more reads for each extension entry among them. The read takes the cycles
  that the walk leaves, and any free cycle once 64 samples have been written since the mark.
* The replay reads once per launch of the carrier, once more for each extension entry, and
  right after the writes while fewer than eight samples wait for their launch.

Where the bench cannot know the ring's timing to the cycle, it decides against the walker.
Writes reach port A up to 8 cycles after the west port, a mark reaches the walker up to 16
cycles after its detecting sample, a word comes back 4 cycles after its read, the replay may
take port B in any of 7 cycles around each launch, and stage 3 of an earlier burst of the
carrier may take it from that burst's window end to its record. The model's walker thus never
walks ahead of the ring's and owes at least as much in every cycle. A mark surely waits for
the walk when even a walker that reads in every cycle that the writes and the replay's
launches leave has not passed the marked sample by then. Otherwise the backward read is
counted as well. R is the later of the cycle in which the model's walker passes the marked
sample and the end of that backward read. From S on, stage 1 reads only in a port A cycle
without a write, an extension write or a model walker that wants the port, and F is the 64th
such cycle plus the 8 cycles of the write shift. B is the most that the replay takes from 64
reads of stage 3 started anywhere from W to F + 275, less 73.

The model of a carrier starts at its last sample, at or before the marked one, that follows a
silence of 7,680 cycles, or at its first sample. Every earlier sample has been replayed and
walked by then and every earlier backward read is done, so the ring is as after a fresh start,
and a long run need not be modelled from its beginning.

Note that the RTL serves stage 1's window reads on port A ahead of the walker, which then reads
on port B, while the bench's port model keeps the walker ahead of stage 1 as listed above. The
model therefore gives stage 1 no port A cycle earlier than the ring does. Its walker, however,
can take a port A cycle that the ring's walker loses to stage 1 reading another window of the
same ring, so the rule that the model's walker never walks ahead of the ring's is not shown for
a carrier with two windows in the estimator.

Stage 1 takes the waiting burst with the oldest marked sample, passing over a carrier whose
ring is in a run of writes, and that need not be the one whose window ended in cycle W. Any
burst whose window ends from W to S may go first, so the bench works out the bound for each of
them and keeps the largest. A carrier with an even pace counts
as 360 cycles after S.

The last segment of ``bursts`` ends five windows at an empty estimator, from vector cycle
114,341 on. The table gives each first record's exit and stage 1's command and last window
read, all in cycles after the window's end, the last two from a probe in a copy of the RTL
(``ring_reader`` with prints and no other change). Stage 1 needs 73 cycles at an even pace.

.. list-table::
   :header-rows: 1
   :widths: 9 45 16 14 16

   * - Carrier
     - Around the window's end
     - Stage 1 (probe)
     - Record
     - Bound
   * - 1
     - The marked sample after a pause of 600 cycles and 335 more samples in consecutive
       cycles. The walker waits at the marked sample for its extension word.
     - 109 to 527
     - 738
     - 832
   * - 4
     - 200 samples in consecutive cycles, and 3,843 cycles later the burst in consecutive
       cycles to 60 samples past its window. The walker gets neither port until the first
       run's replay ends.
     - 21 to 340
     - 553
     - 643
   * - 6
     - An even pace, then 156 samples in consecutive cycles from 16 before the window's end
     - 24 to 219
     - 426
     - 506
   * - 3
     - An even pace. A run of 120 samples is replayed while stage 3 reads, so its reads take
       182 cycles instead of 65.
     - 25 to 98
     - 420
     - 522
   * - 2
     - An even pace, and carrier 5, in the other row, takes every cycle that carrier 2 leaves
       from 200 cycles before to 240 after the window's end
     - 26 to 99
     - 308
     - 392

The 392-cycle bound alone fails the first four. The bound is a budget and not an exact
latency. Where stage 3 has port B to itself, the record leaves 207 to 213 cycles after stage
1's last window read on the RTL, against the 275 cycles of the budget, and the model's last
read comes 12 to 29 cycles after the RTL's, so a design that delays these records by less than
about 80 cycles still passes. A copy of the RTL whose walker never reads on port B (``walk_b``
tied to 0 in ``ring_mem``) fails ``bursts`` on carriers 4 and 6, and ``irregular`` on its count
of gate offsets, which moves with any change of latency. The other runs pass.

.. code-block:: text

   BENCH FAIL cycle 142350: carrier 4 window ended at 122084 with the estimator empty, and the next record left 743 cycles later, over 643
   BENCH FAIL cycle 142350: carrier 6 window ended at 126993 with the estimator empty, and the next record left 640 cycles later, over 506

The derived bound also applies in ``irregular`` (13 of its 19 window ends at an empty
estimator) and ``corners`` (29 of 47 on the RTL of 744e944), whose records left 75 or more
cycles inside it, apart from the two misses under Pairs of samples and Clusters in seven of
eight cycles. The 75
cycles are those of a window of carrier 0 in ``irregular``, judged at 412 cycles. For their
evenly sent windows it is 402 to 420 cycles, looser than the 392 cycles that they were judged
against before. The first window in carrier 6's cluster is judged at 1,063 cycles and its record
leaves after 522, and carrier 5's first window of the marks segment is judged at 672 cycles and
its record leaves after 320. For two window ends it is 589 and 591 cycles, since the estimator
backlog's cluster of carrier 0 could be taken first and its replay then takes port B from
stage 3.

The model knows a mark only from a record, so the backward read of a window abandoned by a
disable is left out, and it does not clear a ring on a disable, which only adds work. Its
write and mark offsets, like the 4-cycle return, follow the RTL's pipeline (a write-bus stage
and an east chain stage per ring), so a stage added there needs them checked again.


Memory enables
--------------

The requirement that the capture macros of disabled carriers, and the record macros between
accesses, are never enabled in functional mode is checked at the macro pins in every bench
run. The wrappers' assertions do not reach the netlists, and the ring wrapper's assertion takes
the ring's own ``ring_on`` as the truth, so a fault in the enable sequence or at a pin would pass
it. Since the bench may not reach into the design, the ten macros are simulated by the bench's
own models (``tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv`` and ``tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv``),
which the sign-off configuration names in its ``[[macro]]`` entries, so the bench and gatesim
both use them. Each model is the kit's behavioural core behind the macro's own pins. It finds
its ring or bank from its own instance path (``u_ring4.u_sram.u_macro``, which the netlists keep
as one escaped name) and copies its MEN pins into the package ``macro_probe``, which the bench
reads at every falling edge of ``clk``. A run fails when a model is missing or found twice.
Nothing is checked from the start of an accepted memory BIST run until ``mbist_done`` rises.

The rings are checked against the bench's own record of ``CTRL``, which it keeps from every
``CTRL`` write it makes, vector host scripts included.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Carrier c in the record
     - Ring c may raise MEN
   * - Bit c set, or set by a ``CTRL`` write in flight
     - In any cycle
   * - Bit c cleared by a write that ended in cycle t
     - Up to cycle max(t + 1,075, east time of the carrier's last accepted sample) + 16
   * - Bit c clear since ``rst_n`` or since that time
     - Never

A disabled carrier stays DRAINING until its last accepted sample has left east and no burst
of it is in the estimator. The window of such a burst ended before the close, and its record
leaves at most 1,075 cycles after the window's end (the rule above). The 16 cycles cover the
last two steps of the disable sequence.

For the banks, the bench follows the bank state as the specification (Records, frames and
banks, Memory BIST) gives it: the write bank, a closed write bank, and each bank's released
flag, count and frame number. It takes them from the slot ticks it drives, its own
``FRAME_CFG`` and ``BANK_CMD`` writes, memory BIST starts and ``rst_n``. A BIST start puts the
state back to that after ``rst_n``, with bank 0 at the current frame number. Every access
that the specification calls for allows its bank one cycle of MEN.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Access
     - Bank
     - Cycles in which MEN may be high
   * - A record that leaves in cycle e and is stored
     - The write bank of cycle e
     - e to e + 8
   * - A host low-word read of record r, with r below the count
     - The readable bank
     - From the read's address phase to its answer

A record dropped by a closed or full bank, a high-word read, and a low-word read at or beyond
the count allow no cycle, and a read answered with ERROR must not have used one. A stored
record must also show its MEN. The specification places the bank write after the record's
exit without a cycle count, so the 8 cycles are the bench's allowance, and the RTL writes 2
cycles after the exit. Where the bank is not known, because a frame boundary may swap the banks
within 32 cycles of its slot tick or a ``BANK_CMD`` write is in flight, the access may use
either bank and both counts become unknown.

Every ``BANKn_STAT`` read that starts more than 64 cycles after a boundary's slot tick, sees no
slot tick and no ``BANK_CMD`` write while it runs, and does not overlap the 8 cycles after a
BIST start is raised, must equal the bench's word in all 32 bits. The count of the write bank
is left out when a record leaves from 8 cycles before the read, and an unknown count is
taken from the read. Some meetings have more than one outcome in the specification
(interface chapter, Where requests meet), and the bench then keeps every state that the
design may be in:

* A frame boundary whose slot tick falls from 32 cycles before to 8 cycles after a BIST
  start gives three states, bank 0 written at the new or the ended frame's number, or bank
  1 written at the new one.
* A ``BANK_CMD`` write whose access overlaps those 8 cycles gives the states with and
  without the command.

Later boundaries and commands act on each state, and the next quiet status read keeps the
states that agree with it and fails when none does. A record or a host read while the states
disagree on the write bank may use either bank. A ``FRAME_CFG`` write that meets a slot tick,
or a bank command that ``hresetn`` abandons, ends the bank tracking until ``rst_n``. Every
access then may use either bank, and no status read is compared.

Each run prints a line such as::

   memory enables: ring MEN high in 24529 ring cycles, 16 records (0 dropped), 9 host record reads, 1 accesses without a known bank, 1 boundaries at a BIST start, 18 bank status reads checked, 0 bank counts taken from them

Two faults of ``signoff/sukkur_bde.toml`` show the monitor failing, and no RTL assertion sees
either. ``tests/faults/ring_men_held.patch`` holds ring 3's B_MEN high at the pin while the
carrier is off, and every run fails::

   BENCH FAIL cycle 12: ring 3 A_MEN 0 B_MEN 1 while carrier 3 is off (CTRL 00)

``tests/faults/bank_read_beyond_count.patch`` lets a read beyond the count reach the bank, with
its answer still 0, and ``frames``, ``ahb`` and ``mbist`` fail::

   BENCH FAIL cycle 1015: record bank MEN high for a host read of record 0 that reaches no macro (beyond the count)

The monitor has known limits. A ring whose carrier is enabled may raise MEN in any cycle, and
while it drains the bound rests on the estimator budgets. The bank windows are wider than the
RTL needs, and an access of unknown bank is only counted, not placed. Memory BIST is not
checked at all.


Bank state at a BIST start
--------------------------

The ``mbist`` run begins in one-slot frames with carrier 0's slot flags on the west port and
every carrier disabled. The first boundary swaps to bank 1 and the second closes it, since
bank 0 is never released, so the first BIST start meets bank 1 written and closed in frame
2. Both status words are compared before the start, during the run and after it, against
the bench's state (0x8002_0000 and 0x4000_0000 after the start). The carriers enabled during
the run then send 16 records, which must be stored in bank 0, and ``FRAME_DROP`` must read 0
at the end. The second start finds those records in bank 0 and must clear its count. Before
the last start the run goes back to one-slot frames and raises ``mbist_start`` a few cycles
ahead of carrier 0's next slot flag, so that the boundary and the start meet and the bench
keeps all three outcomes until its status reads pick one. Every boundary during a run is
followed as usual.

A scratch copy of the bench whose start only clears both counts and releases the readable
bank, and keeps the write bank, its frame number and its closed flag, fails the run with 29
misses. The first is::

   BENCH FAIL cycle 3533: BANK0_STAT 80020000, the bench expects 40000000

and the records after the first run, which that copy counts as dropped, end with::

   BENCH FAIL cycle 46599: read of 034 gave 00000000, expected 00000010 under mask 0000ffff


BIST start held over a reset
----------------------------

A BIST run starts on a rising edge of ``mbist_start``, so a level that is high before
``rst_n`` falls and stays high after it rises must start nothing. Before the stuck cells, the
``mbist`` run makes one accepted run and leaves ``mbist_start`` high after it. ``rst_n`` is
then held low for 4, 5 and so on up to 10 cycles. After each release ``mbist_done`` and
``mbist_fail`` must stay 0 for 64 cycles, three ``STATUS`` reads must give 0, and an enable
of all carriers must show in ``STATUS`` within 400 cycles, where a BIST run would hold it for
about 4,400. A falling and a rising edge then start a run as usual. The RTL of 81db7d1 starts
a run after every release::

   BENCH FAIL cycle 36861: STATUS 00020000 after rst_n held 4 cycles with mbist_start high, expected 0
   BENCH FAIL cycle 43467: enable after rst_n held 4 cycles with mbist_start high took 6571 cycles
   BENCH FAIL cycle 43536: mbist_done 1 after rst_n with mbist_start held high


Record read racing a swap
-------------------------

A low-word read of the record window that meets a swap must give what one order of the two
gives. The ``ahb`` run ends with carrier 0 enabled alone on the bench's stream, in one-slot
frames, so each slot gives one record and each slot flag of carrier 0 is a boundary. Bank 0
takes a record (R_y), and two force swaps bring bank 0 back as the write bank with a count of
0 and R_y still at address 0 of its macro. In each of the next 36 slots bank 1 takes the
slot's record (R_x), a ``BANK_CMD`` write of 0x5 makes bank 1 readable and bank 0 the write
bank again, and 0x2 releases bank 1. The next slot flag then swaps bank 0 back to readable
with a count of 0. The bench reads 0x800 and then 0x804, issued from 24 cycles before to 11
cycles after the cycle in which that flag is on the west pins, one offset per slot. The low
word must be R_x's (before the swap) or 0 (after it), and the high word must match it. Both
outcomes must occur, so that the reads straddle the swap. The bench cannot tell which bank
such a read reaches, so its enable monitor accepts either for these reads. On the RTL of
81db7d1 two reads return R_y::

   BENCH FAIL cycle 85252: record 0 read -7 cycles from the slot flag gave 03416815 058d2bb0, expected 0200981d (bank 1 before the swap) or 0 (bank 0, count 0, after it), the older record 058d2bb003416815 of bank 0
   record window race: 17 reads gave bank 1's record, 17 gave 0, 2 gave bank 0's older record


Memory BIST faults
------------------

The kit's model has no faults, so a clean BIST run cannot show that ``mbist_fail`` works. With
``+stuck_bit``, which the ``mbist`` run carries, the run ends with two more accepted BIST
runs. In the first, bit 17 of word 301 of ring 5 is stuck at 1, and in the second, bit 42 of
word 166 of record bank 1 is stuck at 0. Each must end with ``mbist_fail`` high, and its start
must clear the flag of the run before. The bench plants each cell through ``macro_probe``
and clears it after the run, so the models behave as the kit's everywhere else. A read of the
stuck word returns the stuck value in that bit. A write-through read returns the written word,
as the kit's core gives it, because the write drivers set the bit lines. The two faults run
apart, so that a BIST that misses one kind of macro still fails the run.


Stimulus
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Symbol rate
     - 3.5 Msym/s (``low_rate``: 2.8 Msym/s, ``corners``: also 1.5 and 1.75 Msym/s), four
       samples per symbol
   * - Pulse
     - Root raised cosine, roll-off 0.35, spanning 8 symbols on each side
   * - Burst
     - 32-symbol unique word (the ``UW_LO`` and ``UW_HI`` reset values), then random QPSK
       data, 128 symbols in all (96 in ``irregular`` and the estimator backlog, 80 in
       ``corners``)
   * - Carrier offset
     - Uniform within 0.98 of ±Rs/8
   * - Carrier phase
     - Uniform
   * - Timing phase
     - First symbol peak 0 to 3 samples after the burst's start sample
   * - Level
     - Per-component RMS of a burst within 3 dB of 512 (a quarter of full scale)
   * - Noise
     - Continuous on every carrier, 18 to 22 dB under a 512 burst, so bursts lie at 15 to
       25 dB (mean burst sample power over noise power per sample)
   * - Quantisation
     - Rounded and saturated to 12 bits
   * - Slots
     - 640 samples, aligned on all carriers, ``west_slot`` on each slot's first sample; the
       first slot starts after 192 samples of noise, and bursts start at slot sample 48 to 51
   * - Arrival
     - Each carrier's samples are released every 115 / (4 Rs) cycles from a random start,
       with a release jitter of 0 to 3 cycles. The west port takes the earliest released
       sample in each cycle, so the eight carriers interleave in a changing order.

With the reset thresholds, the detector fires on the first to fifth sample of a burst at 15
to 25 dB, counting from the start of the first symbol's interval (two samples before the
symbol's peak). The marked first sample therefore lies 28 to 32 samples ahead of the burst,
and the unique word is found at position 8 (7 for some bursts of the run that raises
``DET_ON``). Because the detector locks to the burst's
rising envelope, the timing phase reported against the marked sample depends on the
detection lag rather than on the channelizer's sample phase, and is 1 for most bursts. One
run raises ``DET_ON`` to reach the other values.


Vector files
------------

Cycle 0 is a cycle that the bench picks after both resets have been released, the same for
every run. West words, host times and record cycles all count clock edges from it. Every file
starts with the line ``// python3 model/gen_cases.py``, which ``$readmemh`` skips, and holds one
hexadecimal word per line.

.. list-table:: ``meta.hex``, 35 words of 32 bits
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Content
   * - 0
     - Format version, 4
   * - 1
     - Number of words in ``west.hex``
   * - 2
     - Number of entries in ``host.hex``
   * - 3
     - Number of entries in ``records.hex``
   * - 4
     - End cycle, by which every east sample and record has left and the host script is done
   * - 5
     - Number of late records, without those whose late flag the measured lead decides
   * - 6, 7
     - First slot and number of slots whose records give the ``burst_cycles`` figure
       (``workload`` only, 0 elsewhere)
   * - 8 to 15
     - Accepted samples of carriers 0 to 7
   * - 16 to 23
     - Expected records of carriers 0 to 7
   * - 24 to 31
     - Overrun drops of carriers 0 to 7, the final ``OVERRUN`` values
   * - 32
     - Pairs of window ends in consecutive cycles at an idle estimator that the run must
       reach (see Estimator gate)
   * - 33
     - Offsets of a window end around a lone record's exit that the run must reach
   * - 34
     - Number of entries in ``segments.hex``

.. list-table:: ``west.hex``, one 32-bit word per cycle from cycle 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [31]
     - ``west_valid``
   * - [30]
     - ``west_slot``
   * - [29:27]
     - ``west_carrier``
   * - [26]
     - Expected accepted, not a port: the sample passes the carrier filter and the overrun
       check
   * - [25]
     - Expected overrun drop, not a port
   * - [24]
     - 0
   * - [23:12]
     - ``west_i``
   * - [11:0]
     - ``west_q``

A word with ``west_valid`` low is zero, and after the last word the west port stays idle.
A carrier's accepted sequence is its samples with bit 26 set, counted from 0 at cycle 0 and
not restarted by an enable.

.. list-table:: ``host.hex``, one 128-bit entry per bus access, in time order
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [127:96]
     - Cycle at or after which the access starts, once the previous one has ended
   * - [95:92]
     - 1 for a write, 2 for a read that is checked
   * - [91:80]
     - Byte address
   * - [79:64]
     - 0
   * - [63:32]
     - Write data, or expected read data
   * - [31:0]
     - Compare mask of a read, 0 for a write

Every access is a single word (``ahb_hsize`` 2) and expects OKAY. A read passes when the
read data and the expected data agree on every bit of the mask. Entries are at least 50
cycles apart.

.. list-table:: ``records.hex``, one 160-bit entry per expected record, by marked cycle
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [159:128]
     - Latest cycle in which the record may leave on the east record port, or 0 where the run
       sets none
   * - [127:96]
     - Cycle of the marked first sample on the west port
   * - [95:80]
     - Index of the marked sample in its carrier's accepted sequence
   * - [79:64]
     - Slot in which the burst was detected, counted on the carrier's own slot flags
   * - [63:0]
     - The record with the lead at 0 and the late flag set when the model expects the record
       late. The bench compares it under mask 0xE000_FFFF_FFFF_FFFF and checks the late
       flag on its own. A lead field of 0xFFF marks a record whose late flag the model cannot
       predict (Clusters in seven of eight cycles). The bench then takes the flag from the
       measured lead alone.

The n-th record of carrier c on the east record port is the n-th entry of carrier c in this
file.

.. list-table:: ``segments.hex``, one 160-bit entry per segment, in time order
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [159:128]
     - Cycle of the segment's first west word
   * - [127:96]
     - Cycle of its last west word
   * - [95:0]
     - Its name in ASCII, up to 12 characters, padded with zero bytes on the left

The segments are those that the generator builds on their own and joins to a run's stream
(own_run, closing, parking, parked_holds, give_backs and retakes in ``low_rate``, and the queue segments
and those after them in ``corners``). A record whose marked sample lies in a segment names it in
its failure lines, as in ``carrier 5 record 12 of segment give_backs``. The file holds only its
first line in the runs without such segments. Each folder also holds ``notes.txt``, a few lines
on what the run covers and what its predictions rely on.


Bench runs
----------

The bench has twelve runs, the most that the sign-off command accepts. Eight are driven by
the vectors, and four by the bench's own stimulus.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Cycles
     - Covers
   * - ``workload``
     - 21,576
     - All eight carriers bursting in three slots. Exact east stream, 24 records, and the
       ``burst_cycles``, ``record_lead_cycles`` and ``delay_cycles`` figures. Its activity
       gives full-load power.
   * - ``two_carriers``
     - 26,833
     - Carriers 0 and 3, then 1 and 6, with the other carriers sending but disabled.
       Non-adjacent rings, two-carrier power, and ``DET_ON`` and ``DET_OFF`` away from
       their reset values.
   * - ``irregular``
     - 42,551
     - Round robin, one carrier in consecutive cycles, random gaps, silences over 127 and
       over 4,096 cycles (extension and anchor entries), and a 600-sample overrun on carrier
       5 (116 dropped) while the others stay exact. Then ``UW_LO``, ``UW_HI`` and ``EST_CFG``
       are written at an idle estimator with every carrier on, and the bursts that follow
       carry the new unique word. Carriers 0 and 1 end windows in consecutive cycles, and
       two chains of 60-symbol bursts at 3.2 Msym/s end each window near the exit of the
       record before it, at nine offsets from -15 to +9 cycles. Last, the estimator
       backlog, which on the RTL of 562c8f4 gave a take in the cycle in which a result
       left the FFT with two waiting.
   * - ``low_rate``
     - 230,866
     - Eight simultaneous bursts at 2.8 Msym/s in two slots, the lowest rate at which the
       specification (Record deadline) guarantees the lead, with no record late. From cycles
       24,576, 45,056 and 151,552 the three own-run segments, where carrier 7's run meets the
       replay of its own run while seven bursts at 2.8 Msym/s wait, 24 records, and no record
       of the seven may be late (see Runs that meet their own replay). From cycle 65,536 the
       closing-run segment, where each of the eight carriers in turn starts a run just after
       a lone sample that ends its window, 40 records, 32 of them late (see Runs that start
       just after a window ends). From cycle 94,208 the parking segment, where stage 3 parks
       two bursts and then waits for a third carrier's run, 4 records, none late (see Both
       parking places taken). From cycles 110,592 and 131,072 the two parked-hold segments,
       eight simultaneous bursts at 3.5 and at 2.8 Msym/s while runs in turn hold stage 3 with
       both parking places taken, 16 records, none late (see Stage 3 held in turn with both
       places taken). From cycle 172,032 the give-back segment, where seven carriers' runs meet
       their replay one after another behind eight windows at 2.807 Msym/s, and from cycles
       188,416 and 204,800 the same at 2.82 and 2.83 Msym/s, 24 records, none late (see
       Give-backs one after another). From cycle 221,184 the retake segment, where one
       carrier's runs stop stage 1 twice before word 32 and stage 3 after it, 1 record, not
       late (see Give-backs late in a window and rewinds in a row).
   * - ``enable``
     - 42,864
     - Disable inside a window (no record), enable inside a burst, disable with samples in
       the delay line, an enable written while the carrier drains, all carriers off. Last,
       a 190-sample cluster across the boundary at which carrier 1 is due a refresh
       anchor.
   * - ``frames``
     - 32,091
     - One-slot frames, host release and readout, a high-word read across a swap, a frame
       dropped for want of a released bank (``FRAME_DROP`` 2), a read beyond the count, and a
       forced swap with every carrier disabled.
   * - ``bursts``
     - 142,321
     - 314 records from all eight carriers in rounds of 295 to 345 samples, with
       ``DET_ON`` 0x50 and ``DET_OFF`` 0x28 and a noise floor of its own on each carrier.
       The bursts depart from the stimulus above: 7 to 30 dB, amplitudes from the
       detection limit to near full scale, offsets over the whole ±Rs/8, every UW position
       from 0 to 31, a third with the other unique word, short bursts without a unique word,
       bursts with a phase step of an eighth of a turn, and in two rounds a second burst
       right after the first window. ``EST_CFG`` takes values from 0 to 12 and ``UW_LO`` and
       ``UW_HI`` change once, each written at least 32 cycles away from the interval in which
       any record can be in the estimator. Carrier 7 is silent for 65,576 cycles, so the
       16-bit gap to its next sample wraps. Bank 0 fills at 256 records and drops the rest
       (``FRAME_DROP`` 53). Last, from cycle 114,341, five windows end at an empty estimator
       while their carrier, or for carrier 2 another carrier, sends in consecutive cycles
       (see First record under clustered arrival).
   * - ``corners``
     - 948,984
     - 80-symbol bursts. A lone burst at 1.5 Msym/s, then eight simultaneous bursts at
       1.75 Msym/s, all nine records late and the eight leaving at ages beyond 4,096. Eight
       bursts at 3.5 Msym/s, in which carrier 2 is disabled 200 cycles after its window's
       end while its request, the youngest of the eight, is queued, and carriers 4, 6 and 5
       pause for 160, 500 and 4,200 cycles inside their windows after the unique word (the
       last one late). Carrier 2 is enabled again while it drains and bursts with the
       others in a last round. ``LATE_COUNT`` is read after the lone record (1), after the
       eight (9) and after this round (10). Then carrier 2 laps its walker and sends a burst
       whose marked sample follows an anchor that only the silence flag makes (see Walker lap),
       and its record must not be late. Then the estimator backlog with the fifth result
       finding both result slots full, and last a second lap that no anchor ends and two
       refresh anchors. The frozen RTL of 562c8f4 fails the backlog, the lost walker and the two
       refresh-anchor segments, and the RTL of 81db7d1 passes them all (see Estimator
       backlog, and Refresh anchors and a lost walker). From cycle 122,880 comes the walker
       segment, with backward reads that fetch delta extensions, from the last walked sample
       and from the sample before a refresh anchor, and marks that arrive before the walk has
       reached their sample (see Backward reads and marks ahead of the walk). 13 records in the
       walker segment, none late. From cycle 163,840, the marks segment, with a mark
       taken in its decode cycle, two marks of one carrier held at once and a backward read
       that reports an unknown time (see Marks in the decode cycle, held marks and unknown
       times). From cycle 208,896 the overwrite segment, a backward read whose word after the
       marked sample is replaced before it is read, with a late record (see Overwritten word
       after the marked sample). From cycle 225,280 the three queue segments, a window start
       after a silence, two windows in one cluster and a mark finished before the previous
       window's request takes its time, with 6 records, none late, and carrier 0 disabled at
       the end (see Queue segments). From cycle 290,816 a window of carrier 1 that spans
       66,536 cycles and whose first word is overwritten before stage 1 reads it, with a late
       record (see Overwritten window with a wrapped age). From cycle 368,960 the eight
       carriers send runs of 480 samples in consecutive cycles in turn for four periods, with
       64 records, 32 of them late (see Runs in turn). From cycle 401,728 carrier 3's windows
       span silences of 61,440 to 65,536 cycles, with three late records (see Long silences in
       a window). From cycle 704,832 pairs of samples in eight phases, with 8 records, none late
       (see Pairs of samples). From cycle 790,848 the hold segment, 16 records, 8 of them late,
       and from cycle 880,642 the clusters segment, 87 records whose late flags the measured
       lead decides (see Clusters in seven of eight cycles). 237 records, 4 in the marks
       segment, of which the second held mark's and the unknown time's are late.
       ``LATE_COUNT`` 12 before the overwrite segment, 13 after it, 14 after the wrapped-age
       segment, 46 after the runs in turn and 56 after the hold segment.
   * - ``idle``
     - 8,000
     - Traffic on disabled carriers only. Nothing leaves east, and idle power.
   * - ``ahb``
     - bench
     - The register map, reset values, ERROR responses, back-to-back and burst transfers,
       and bank commands. A bank is filled with 12 records or more, read and released, and
       made readable again with fewer, and every slot between the two counts must read 0.
       The SRAM models start at zero, so only such stale slots show a read beyond the count
       that reaches the macro. Last, 36 reads of record 0 racing a swap (see Record read
       racing a swap).
   * - ``resets``
     - bench
     - First a lone burst on carrier 3 right after reset (300 noise samples, 200 burst
       samples and 140 noise samples, one every 9 cycles) and the same samples 12,288 cycles
       later: the two records must leave exactly 12,288 cycles apart with equal fields, since
       the estimator leaves reset in the state that its last record leaves behind. This
       catches stage 1's flush flag without a reset (bench_survivors2). Then ``rst_n`` and
       ``hresetn`` each alone in mid-traffic, with accesses in flight and in the first cycle
       after each release. ``rst_n`` falls after the first record of a
       round of eight bursts, with the other seven in the estimator, and the first
       ``STATUS`` read after it must be 0. The bench then starts its stream over, and the
       first round of records must equal those of the same bursts before the reset, apart
       from the lead. ``QUEUE_DROP`` stays 0.
   * - ``mbist``
     - bench
     - Memory BIST on all ten macros, and a start requested under traffic, which is refused.
       Starts with bank 1 written and closed, with records in bank 0, and at a frame
       boundary (see Bank state at a BIST start). With ``+stuck_bit``, a run over a stuck
       cell in a ring and one in a bank, which must both raise ``mbist_fail`` (see Memory
       BIST faults). ``mbist_start`` held high over ``rst_n``, which must start no run (see
       BIST start held over a reset).

``enable`` and ``corners`` failed on the RTL of 562c8f4, for the misses under Estimator
backlog and under Refresh anchors and a lost walker. From commit 54a8011 on, ``enable``
passes and ``corners`` fails only on the lost walker. The RTL of 2004f58 fails ``corners``
on the three queue segments alone (see Queue segments), and the RTL of 9c2ce6b on the runs in
turn alone (see Runs in turn). The RTL of 744e944 with the port A arbitration of c80552c fails
``corners`` on the cluster's latest exit, the wrapped-age segment and the runs in turn, and
passes the other eleven runs. The RTL of 744e944 itself fails ``corners`` on the four segments
after the runs in turn alone (Long silences in a window, Pairs of samples, Clusters in seven of
eight cycles) and passes the other eleven runs. The last four runs set their own
length. Only ``corners`` and ``low_rate`` have late records. Each of them is late whatever the
estimator's timing, apart from those of the clusters segment and carrier 7's in the last own-run
segment, whose late flags the measured lead decides. The RTL of 5497edc fails ``low_rate`` on
the own-run segments alone and passes the other eleven runs, and the RTL of 665c6a6 fails it on
the parked-hold segments alone. No run has a queue drop, since every carrier keeps the port rule wherever its
requests can meet. Every vector run expects ``QUEUE_DROP`` to stay 0 and ``LATE_COUNT`` to
equal the number of late records, and checks each lead field and late flag against the lead
measured on the east port.


Activity windows
----------------

The power check (``make check-power``) reads the switching activity of the ``workload``,
``two_carriers`` and ``idle`` runs on the netlist and averages each over a window in which
the run is in the load that the specification's Power section names. A window counts cycles
from the run's first stimulus cycle, which is vector cycle 0 in the vector runs, and may
have more than one piece. A piece includes its first cycle and stops before its end. A slot starts at the first west word that carries a slot flag, on
any carrier, and ends where the next slot starts or after the last west word. The eight
flags of one slot lie within 12 cycles of each other, and a slot of 640 samples at
3.5 Msym/s lasts 5,255 to 5,259 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Run
     - Window (cycles)
     - Length
     - Load
   * - ``workload``
     - 1,901 to 17,672
     - 15,771 cycles, 137.14 us
     - Slots 0 to 2, all eight carriers bursting
   * - ``two_carriers``
     - 1,900 to 7,157 and 17,670 to 22,929
     - 10,516 cycles, 91.45 us
     - Slot 0 with carriers 0 and 3, slot 3 with carriers 1 and 6
   * - ``idle``
     - 1,436 to 8,000
     - 6,564 cycles, 57.08 us
     - Every carrier disabled and the bus quiet, with the channelizer sending

In ``workload`` the window runs from the first slot flag to the last west word. The lead-in
before it carries only noise, and the 3,904 cycles after it carry no west input while the
delay line drains east. Neither is full load.

In ``two_carriers`` the carriers change over in slot 1. Carriers 1 and 6 are enabled at
cycle 8,806 and carriers 0 and 3 disabled at cycle 11,600, so four carriers are enabled in
between. Carriers 0 and 3 then drain, with their ring gates open, until their last accepted
sample (cycle 11,597) leaves east at cycle 15,437. Slots 1 and 2 are therefore left out.
Slot 3 begins at cycle 17,670, about 2,200 cycles after the drain.

The ``idle`` run has the bench's own stream (39 samples in 40 cycles, the carriers in turn,
a burst in every 400-sample slot), which repeats every 3,200 samples or 3,282 cycles. The
window is the last two repeats before the stream stops at cycle 8,000, so it starts 1,436
cycles into the stream. After cycle 8,000 the bench sends nothing west, which is not idle in
the specification's sense, because the channelizer keeps sending.

Note that the east stream starts 3,840 cycles after the first accepted sample, near cycle
4,165, so about the first 2,260 cycles of the ``workload`` window and of slot 0 in
``two_carriers`` have no east output. Both runs share this start, which lowers both figures
somewhat against a long run of full slots.

SAIF recording cannot be stopped in Verilator (``$dumpoff`` is ignored), so a recording runs
from its start to the end of the simulation. Every end of a window piece therefore gets a run
of its own that records from that cycle, and a piece's activity is the recording from its
first cycle less the recording from its end, net by net. The simulation is deterministic and
every one of these runs must pass. A simulated cycle lasts 8,696 ps, because the bench's half
period of 4.3475 ns rounds to 4.348 ns at 1 ps precision.

The check fails when:

* a recording's run does not give ``BENCH PASS``, or gives ``BENCH FAIL``
* a window piece is not of the form ``FIRST:END`` with ``FIRST`` before ``END``, or pieces
  overlap or are out of order
* a window ends after its run's last stimulus cycle (21,576 in ``workload``, 26,833 in
  ``two_carriers``, 8,000 in ``idle``)
* the recordings of one run end at different times, or a net has less activity from a
  piece's first cycle than from its end
* the window's length in the simulation differs from its cycles at 8,696 ps each
* an activity file, recorded or given as ``POWER_FULL``, ``POWER_TWO`` or ``POWER_IDLE``,
  does not last exactly its run's window
* a ratio is over its budget

A window can be tried without editing the script, with ``POWER_FULL_WINDOW``,
``POWER_TWO_WINDOW`` or ``POWER_IDLE_WINDOW`` set to its pieces (``"1900:7157 17670:22929"``).
The faulty inputs in ``tests/cases/power_bad`` show each failure of this kind once.
