Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, and the
specification carries every fix below. R1 to R13 are the findings of that review and S1 to S6
are cases from a second review of the plan. T1 to T4 come from a review of the change at
26bc9c3, which gates the estimator by its work and the west port registers by carrier. U1 to
U5 come from a review of the supply-tap change of taps_1. V1 and V2 come from a review of the
RTL repairs of rtl_fix_2 (commit 44b6e2b), which found no fault in the RTL itself. W1 to W4
come from a review of the port A order and the pass-over of rtl_fix_3 (commit 744e944). X1 to
X3 come from a review of the first change of rtl_fix_4 (commit 247104a), which ages held
marked times, counts dense writes for the pass-over and lets stage 1 read on port B. Bench
runs are named by their ``+test=`` names, and sign-off checks by the check's name. Every bench
run named below passes on the RTL of this commit (9992ff8), in the sign-off command's
``design``, ``bench`` and ``coverage`` checks. The sign-off checks that need a routed layout
ran in the sign-off runs signoff_1 to signoff_12 (signoff_11 stopped before its end) and
release_1. On RTL 5497edc, signoff_12 on the final database of route_13 passed ``gatesim``
(every bench run, ``mbist`` among them, on both netlists), ``slack`` (func, shift, capture and
mbist at the slow, typical and fast corners) and ``clocks``, so the rows that rest on them are
covered by that run for that RTL. It failed ``goals`` on full-load power, which no row here
rests on. RTL 665c6a6 went through the layout as route_14, whose full sign-off run
(signoff_13) had not ended when this table was last changed, and RTL 9992ff8 has not been
through the layout, so for them those rows are not covered yet. A case marked as covered by
design has no run at all.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 32 24

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run that covers it
   * - R1
     - serious
     - One carrier arrives in consecutive cycles. With one head register per carrier and a
       port B round trip of 6 to 8 cycles, the second sample leaves up to 7 cycles late, and
       reads from rings at different chain depths can meet in one chain stage.
     - Each ring replays its own carrier with at least four entries read ahead and launches
       every sample exactly its chain latency before its east time. Distinct east times
       keep the chains free of collisions.
     - ``irregular`` (consecutive cycles, round robin, random gaps, long silences), exact
       delay of every east sample
   * - R2
     - serious
     - Blocks of 65 samples of one carrier every 534 cycles keep the average rate legal but
       put 520 entries in 3,840 cycles, so entry 512 overwrites a word still due east.
     - West rule of at most 480 samples of one carrier in any 3,840 cycles. A sample that
       would overrun is dropped and counted.
     - ``irregular`` with a carrier breaking the rule, its overrun count and the other
       carriers' exact streams
   * - R3
     - serious
     - Carrier 2 is disabled in mid-burst and enabled again 500 cycles later. MEN stays high
       under the closed gate, nothing accounts for the 500 silent cycles so the replay runs
       early, stale detector state points the next request at an old fragment, and
       ``east_valid`` can stick high.
     - Enable and disable sequences in ``clk_ctl``. The disable closes the filter, drains the
       ring, registers MEN low and only then gates. The enable clears the carrier's state
       and anchors its first sample. The east registers are zeroed before their gate closes.
     - ``enable`` (mid-burst, mid-delay, all carriers off), with the wrappers' MEN
       assertions, the testbench's memory-enable monitor on the macro pins (RTL and both
       netlists) and the exact east stream
   * - R4
     - serious
     - ``mbist_start`` rises under full traffic. Accesses fall beside the BIST_EN change,
       which the datasheet forbids. A BIST_EN change with CLK gated and BIST_CLK high is a
       clock edge of its own, gates closed after reset leave the test without a clock, and
       the rings keep March data that the replay would send east.
     - BIST starts only with every carrier off and drained and the estimator idle. Gates are
       forced open, MEN and BIST_MEN are low a cycle either side of each BIST_EN change,
       BIST clocks share the functional clock net, and the enable re-anchors each ring.
     - ``mbist`` on RTL and, through ``gatesim``, on the final netlist, with a request under
       traffic that must be refused while the stream stays exact
   * - R5
     - serious
     - Carriers 0 and 3 are enabled and rings 1 and 2 gated. The replay chain and the write
       bus pass through the gated rings' strips, so carrier 0 never reaches east and
       carrier 3's writes never reach its ring.
     - Chain and write-bus stages sit outside every ring gate and clock on the valid bit that
       travels with each word.
     - ``two_carriers`` with non-adjacent pairs (0 and 3, 1 and 6), exact east stream and
       records
   * - R6
     - serious
     - Eight bursts at 3.5 Msym/s with a detector lag of about 22 samples. A window that
       starts at detection leaves the last record 127 cycles late at the 180-cycle
       occupancy, and a unique word that began before detection is missed.
     - The marked first sample is the detection sample less D = 32 samples, which covers
       the detector's lag. The window starts there, timing accumulates from detection to the
       window's end, and the deadline counts from the marked sample.
     - ``workload``, records against the model (lead, UW position) at 15 to 25 dB. Weak
       bursts near the threshold are covered by design only.
   * - R7
     - serious
     - A first synthesis near 32,000 instances gives a core 2.70 to 2.79 mm wide, while four
       rings in a row need 2.77 mm.
     - Rows of three rings on the north and south edges, and rings 3 and 7 face to face at
       the east end of the band. A script computes the positions from the real core and
       fails on a misfit.
     - CI floorplan check (fit, overlap, orientation, pin sides), ``placement`` and
       ``macros``
   * - R8
     - serious
     - The 118 south pins (AHB, test, clocks, resets) have no way into the band. The south
       row blocks Metal1 to Metal4, Metal5 runs east to west, and a 40 um corridor leaves
       about 99 usable tracks.
     - With rows of three, the south pins sit on the free south-west edge beside the AHB
       interface.
     - CI floorplan check of pin sides, and ``routing`` with no overflow
   * - R9
     - moderate
     - Ring writes at the slow corner with the macro clock 0.5 ns early give a DIN hold slack
       of about -0.32 ns and an ADDR slack of about -0.19 ns, which about 1,100 uncounted
       delay cells would have to fix.
     - Macro clocks about 1.0 ns early at the slow corner, checked at the fast corner, with
       the remaining hold fixed by delay cells that the area budget carries.
     - ``slack``, hold at slow and fast in every mode and read setup at slow
   * - R10
     - moderate
     - Any record. The queue entry holds no time, and an address cannot give one, so the
       lead and the late flag cannot be computed.
     - The lag walker captures the marked sample's arrival time, and the request carries it.
     - ``workload`` and ``low_rate``, each record's lead against the east stream
   * - R11
     - moderate
     - The workload run. Once the first burst is taken the queue never holds eight, so an
       interval measured while it holds eight measures nothing, and the 180-cycle goal
       passes untested.
     - ``burst_cycles`` is the longest interval between consecutive record exits among the
       eight bursts that one slot opened. The first record's latency is printed too.
     - ``workload`` figure ``burst_cycles``, read by ``goals``
   * - R12
     - moderate
     - One-slot frames with a slow host. A swap between a record's two words mixes frames,
       the host cannot tell which bank it reads, and with every carrier disabled the last
       frame never swaps.
     - Banks released by register write, count and frame number per bank, a 64-bit latch on
       the low-word read, frames counted on carrier 0's ``west_slot`` before the filter on
       an ungated clock, and a force swap.
     - ``frames``, reading across a swap and with every carrier disabled
   * - R13
     - moderate
     - Eight carriers at 3.0 Msym/s. The last record leaves 92 cycles after its burst instead
       of 64 before. Below 1.94 Msym/s no schedule meets the lead, and below 0.23 Msym/s gap
       markers break the stride-4 fetch.
     - Stage 3 reads over port B, the queue serves the oldest marked sample first, and the
       ring holds samples only (S4). The lead is guaranteed from 2.8 to 3.5 Msym/s, and the
       range below stays on the open list with its figure.
     - ``low_rate``, eight simultaneous bursts at 2.8 Msym/s with every lead at least 64
   * - S1
     - serious
     - Carrier 2 is disabled while its burst is in the FFT. The sequence finds no queued
       request, sets MEN low and gates the ring, so the second read of stage 3 gets no data
       and every later record stops, or a record is built from stale data. The exposed
       window is only about 300 cycles per burst.
     - The disable also waits until no queue entry, stage or ``rec_out`` holds a burst of
       the carrier, so the ring stays on until the record has left. A new enable waits for
       the disable to finish.
     - ``corners``, which disables carrier 2 200 cycles after its window's end while its
       request waits in the queue, checks that burst's record against the model with its
       lead and the exact east stream, and enables the carrier again for a last round of
       records
   * - S2
     - serious
     - Carrier 0 falls silent while the other seven fill the write bus. Its gap marker is due
       in the cycle that another carrier's sample takes, and its next sample follows with a
       delta of 1. Losing the marker sends every later sample of carrier 0 127 cycles early,
       and taking the slot loses a sample.
     - No gap markers. A long delta goes into the ring's own extension word, which the ring
       wrapper writes in a free port A cycle, so the bus carries samples only.
     - ``irregular``, with silences over 127 cycles among round-robin traffic and the exact
       east stream
   * - S3
     - serious
     - A carrier at 1.5 Msym/s. Its record leaves when the marked sample is 5,248 cycles old,
       and a 12-bit stamp reports a lead of 2,688 with the late flag clear. The last of eight
       records at 2.8 Msym/s with an occupancy of 160 wraps the same way.
     - A 16-bit time base and a sticky late bit, set by whoever holds the marked time from
       the walker's capture on, with a lead of 0 once late. The flag is exact for any carrier
       above 0.02 Msym/s.
     - ``corners``, with a lone carrier at 1.5 Msym/s and eight simultaneous bursts at
       1.75 Msym/s that leave at ages beyond 4,096, checking each late flag, the lead of 0
       and ``LATE_COUNT`` against the model. Eight bursts at 2.5 Msym/s are covered by
       design only, because which of them are late depends on the estimator's timing.
   * - S4
     - serious
     - A window starts at address s, and the carrier pauses for 130 cycles after sample 40.
       The gap marker at s + 41 is never read by the stride-4 fetch, so the last 53 symbols
       of both reads come from the wrong sample phase, with no flag.
     - Words 0 to 479 hold samples only. A long silence goes into the extension ring in
       words 480 to 511.
     - ``corners``, with silences of 160, 500 and 4,200 cycles inside windows after the
       unique word and the records against the model
   * - S5
     - moderate
     - Bank 0 holds 40 unreleased records when all carriers are disabled and drained, and
       memory BIST runs. Afterwards status still shows 40 records, and the host reads March
       patterns as records. A host read during the run reaches a macro under BIST, and one
       at entry can raise MEN beside the BIST_EN change.
     - BIST starts only with no host record access in flight, record-window accesses get
       ERROR during the run, both counts are cleared and the readable bank released at the
       start, and a read beyond a bank's count returns 0.
     - ``mbist``, which still needs records left unread and record reads during and after
       the run
   * - S6
     - moderate
     - A 32-slot frame with all eight carriers bursting in every slot fills a bank with 256
       records. A second detection in one slot makes a 257th, which wraps the address to 0
       and overwrites the frame's first record.
     - A 9-bit count. At 256 the bank takes no more, and further records are counted as
       dropped while still sent east.
     - ``bursts``, which fills bank 0 with 256 records in one frame and checks that the
       other 53 are counted in ``FRAME_DROP`` and still leave east
   * - T1
     - moderate
     - The table of a request while ``clk_est`` is closed held the request register for two
       edges (loaded at t + 2, cleared at t + 4). Window ends of two carriers in consecutive
       cycles would then either lose the second request or see the first one twice and drop
       it against its own full entry.
     - The table was wrong, not the design. The request register takes ``req_valid`` on every
       edge and clears at t + 3, as the corrected table and text now say. A drop needs a full
       entry, which keeps the gate open, so the table no longer shows a drop while closed.
     - ``irregular``, with window ends of two carriers in consecutive cycles at an idle
       estimator and window ends from 15 cycles before to 9 after a record's exit, every
       record against the model and ``QUEUE_DROP`` 0
   * - T2
     - moderate
     - With ``clk_est`` closed for most of the full-load run too, full load falls along with the
       two-carrier figure, and idle, which does not change, rises as a share of it.
     - No change to the design. The figures are measured: the tree-stage dry runs of the own
       power check read two carriers 52.1% to 46.8% and idle 11.2% to 13.0% of full load
       (full 60.7 to 56.4 mW) for this change, and the ungated tree in delay cells and small
       buffers brings idle to 5.6% on its own.
     - The own power check, as dry runs in `power_cts_3` and `clock_power_1` (run records);
       on the routed netlist not yet
   * - T3
     - moderate
     - The own power check averages the ``workload`` activity from 40 us to the end of the run,
       and the last 4,227 cycles have no west input. Full load is then understated, which
       overstates both ratios.
     - The check averages each run over a window of its own, as the verification chapter
       (Activity windows) derives it: ``workload`` from its first slot flag to its last west
       word, ``two_carriers`` over slot 0 (carriers 0 and 3) and slot 3 (carriers 1 and 6)
       without the change-over and the drain, and ``idle`` over the last two repeats of its
       stream. On the tree stage full load rose from 52.2 to 59.5 mW, two carriers from 42.6%
       to 36.7% and idle from 6.0% to 5.3%.
     - The own power check, which also fails on a window outside its run and on activity
       whose length differs from its window (``tests/cases/power_bad``), as a dry run in
       `power_window_1` (run record); on the routed netlist not yet
   * - T4
     - minor
     - The lead paragraph allowed an occupancy of up to 112 cycles at 2.8 Msym/s. With 112 the
       last of eight records leaves at age 3,777.3, past the 3,776-cycle deadline.
     - Corrected to 111 cycles, the largest whole number that meets it.
     - Covered by design
   * - U1
     - minor
     - Sign-off measures the drop from points on the edge straps, so the tap pins between
       those points and the die edge are in no one's budget. On the north VSS pins that is
       37 um of 15 um TopMetal2, 0.070% at 1.25 times full load.
     - The pins' drop is estimated in the specification (Power grid) and left to the chip's
       share of the 2%, which the integration notes give with the block's measured figure.
     - Covered by design; the static drop of a routed database with these taps has not run
   * - U2
     - minor
     - The abstract obstructs TopMetal2 over the whole outline, pins included, so a chip strap
       that overlaps a pin runs into the obstruction and one that stops 1 um short is cut off.
     - The integration notes say that each chip strap is 15 um wide, centred on its tap and
       ends exactly on the die edge.
     - Covered by design (an abutting strap passed the power-grid check in a trial top)
   * - U3
     - minor
     - The specification said the taps join the locked limits at freeze and are those of
       5912d63, while the tap change moves the VSS taps 40 um after the freeze.
     - Reworded: the power-grid stage sets the taps, and sign-off reads them from the
       configuration.
     - The view check's supply items on the sign-off command's power sources
   * - U4
     - minor
     - The limit of 1.6% at full load is the whole 2% at 1.25 times full load, which leaves the
       chip's straps nothing.
     - The sign-off command refuses a tighter ir_drop_pct in the project's configuration
       beside the locked one, so the split is written down instead: the chip takes what the
       block leaves, 62% at eco_5's 0.755% (hand-off power reports).
     - ``make views`` power reports, which give the block's share of the budget
   * - U5
     - minor
     - The specification said Metal5 straps run over the rows, while the grid has Metal5 only
       across the macros.
     - Corrected.
     - Covered by design
   * - V1
     - serious
     - One carrier sends 200 noise samples 9 cycles apart, falls silent until cycle 9,840 and
       then sends 480 samples in consecutive cycles, with burst A's window in the first 256
       and burst B's window ending with the last. A's request fills the queue at 10,110, the
       walker gives its time only at 10,333 and stage 1's first window read comes at 10,813,
       because the walker's catch-up reads win port A. The Record deadline bound counted 480
       cycles for this stall and gave 3,820 cycles of stay, within the 3,826 that three
       entries per carrier allow; with the stall it is 4,045.
     - Since rtl_fix_3 the window reads take port A ahead of the walker, so a run holds stage 1
       for at most its length, and the Record deadline section shows every request held for
       runs of up to 480 samples. Stage 1 also passes over a carrier in a run (W1 and W2 give
       what that leaves open).
     - ``corners`` (Queue segments: the clustered run's first record within 375 cycles of the
       run's last sample; Runs in turn); the bound itself has no run
   * - V2
     - minor
     - The lead with one run among eight simultaneous bursts used the old 14 cycles of request
       latency and a stall of 480, which gives 3.30 Msym/s.
     - Corrected to 15 cycles and the stall of L + 15 = 495 after the run, which gives 3.33
       Msym/s.
     - Covered by design
   * - W1
     - serious
     - Stage 1's pass-over reads ``ring_running`` only in the carrier's scan cycle, one in
       eight. A carrier that sends 480 samples in seven of every eight cycles, with the free
       cycle just before its scan cycle, is taken 11 cycles after its request and holds stage 1
       for the rest of the cluster, and eight carriers sending clusters of 440 samples so in
       turn (from lone samples before) dropped 23 requests while keeping the port rule.
     - Since rtl_fix_4 stage 1 reads on port B while writes hold port A, and it passes over a
       carrier only while writes hold port A and the replay or stage 3 holds port B in four of
       eight cycles, which the queue checks again at the take. On 5497edc the same stream gave
       94 records and QUEUE_DROP 0, each of its 63 late records with a due lead below 64.
     - ``corners`` (Clusters in seven of eight cycles: the stream of clusters in turn, and a
       cluster in every phase against a lone window of another carrier); the review's stream
       simulation, outside the repository
   * - W2
     - minor
     - Pairs of samples in consecutive cycles raise ``ring_running`` although port A stays
       mostly free. With one pair every 8 cycles in phase with the carrier's scan cycle, each
       request waited 391 to 1,879 cycles for a sweep that would take it, and 7 of 14 records
       whose windows span a silence left late, against none with the pairs 6 cycles earlier.
     - Since rtl_fix_4 pairs leave ``ring_running`` low, and on 5497edc the stream with the
       pairs in phase gave 14 records, none late and each with its exact lead.
     - ``corners`` (Pairs of samples, all eight phases); the review's stream simulation,
       outside the repository
   * - W3
     - minor
     - The interface chapter said that records leave oldest marked sample first, which the
       pass-over breaks: a carrier in a run is served after younger bursts of other carriers.
     - Corrected in the interface chapter and the specification's unit table.
     - Covered by design
   * - W4
     - minor
     - Stage 1's time per burst stood as 85, 73 and 84 cycles in three places, with a stall
       budget of 21, and ``ring_running`` was worded as the current and the previous cycle.
     - One figure (84 cycles with the command latency, stall budget 9), and the wording of the
       RTL's register.
     - Covered by design
   * - X1
     - minor
     - The sweep still passes over a carrier that writes densely, although stage 1 would now
       read it on port B. Carrier 0 sends a window of 256 samples from cycle 2,291 to 5,591 and
       then 224 samples in 6 of every 8 cycles up to cycle 5,890, while its replay reads at
       most one word in nine cycles. The request fills the queue at 5,606, stage 1 takes it only at
       5,905, when the dense writes have ended, and the record leaves at 6,188 with late 1 and
       lead 0 (age 3,897). With the same 224 samples in 5 of every 8 cycles stage 1 takes the
       burst at 5,617, and the record leaves at 5,899 with late 0 and its exact lead of 232.
       Such writes can hold a burst for about 300 cycles after a window whose samples lie
       within the same 3,840 cycles.
     - Since 10dc194 ``ring_running`` counts only cycles in which writes hold port A while the
       replay or stage 3 holds port B. On 5497edc stage 1 takes the burst at 5,617, and the
       record leaves at 5,899 with late 0 and lead 232.
     - The review's stream simulation, outside the repository
   * - X2
     - minor
     - A run written while port B replays the carrier's run of 3,840 cycles earlier still
       holds stage 1 for the run when stage 1 takes one of the carrier's bursts just before
       it. Since ``ring_running`` rises only after six writes, the take can come up to 8
       cycles after the run reaches the west pins. In a stream of eight carriers with runs of
       420 samples in turn, each after a lone sample that ends a window 45 cycles before the
       run, 71 of 72 such bursts were taken 7 or 8 cycles into their run and held stage 1 for
       about 480 cycles each. The previous burst's result waits in the FFT meanwhile, so each
       record left about 1,130 cycles after its request. No stream dropped a request. In 21
       such streams, some with a second burst per carrier and some with one carrier sending
       young bursts in the eighth slot, at most two entries of a carrier were held, the
       longest stay was 1,148 cycles, and every lead was exact.
     - Since 665c6a6 a stage that gets no word for 16 cycles while its ring runs (writes on
       port A while the replay holds port B) gives the burst back. Stage 1 completes the FFT
       frame as a flush and the queue serves the given-back entry after every other one; stage
       3 reads on port A while the replay holds port B, drops the void result and parks the
       burst. Since 9992ff8 stage 3 parks bursts in their queue entries, so it can give any
       burst back whatever else is parked, and restarts parked carriers in turn. A run then
       costs the others one attempt at most, and the hold is gone. Each attempt still took a
       whole window read, since the stage let the rest of the window pass as empty steps, and
       the give-back segment of ``low_rate`` left two of eight records late at 2.807 Msym/s.
       Since d226da5 a give-back before the window's 32nd word drops the words read (stage 1
       rewinds the FFT, stage 3 restarts its counts), and from the 32nd word on the stage waits
       up to 64 cycles for the run to end, so a run costs one stage visit of at most about 165
       cycles. The Record deadline section bounds within the 3,826 cycles that three entries
       per carrier allow the stay of every burst that no stage gives back or parks, for streams
       in which no run shuts a ring while a stage reads from it. For other streams, and for a
       burst given back or parked, the bound is not shown (open). On the review's stream shape
       (closing-run segment of ``low_rate``) 5497edc holds stage 1 for 22 runs with stays of up
       to 1,128 cycles, and 665c6a6 gives 20 bursts back 17 to 49 cycles after the take, with
       stays of up to 742 cycles and no drop.
     - ``low_rate`` (Runs that meet their own replay: a run that meets its replay just after
       stage 1 takes the burst, after about 40 of its reads, and while stage 3 reads it; each
       fails on 5497edc with two of seven records late. Runs that start just after a window
       ends: the review's stream, which 5497edc also passes, since no other burst waits
       behind the holds. Give-backs one after another: seven runs that meet their replay
       behind eight windows at 2.807 Msym/s, which fails on 9992ff8 with two records late)
   * - X3
     - minor
     - The change left the documents as they were at 744e944. The specification still says
       that stage 1 reads on port A only, that ``ring_running`` means writes in two cycles in
       a row, that the walker holds the marked time without an age check (with the
       shortfall for windows that span 65,536 cycles), and that the streams of W1 and W2 stay
       open. The bench has no test of the three changes.
     - Corrected in the specification, the estimator and interface chapters and the README for
       5497edc. ``corners`` has tests of the three changes (Long silences in a window, Pairs of
       samples, Clusters in seven of eight cycles), each failing on 744e944.
     - ``corners``
