Specification
=============

Sukkur-BDE finds the bursts on the eight QPSK carriers of one MF-TDMA group and estimates
each burst's parameters before the burst reaches the demodulators. It is one flat block,
``sukkur_bde``, in IHP SG13G2 at 115 MHz, with about 65,000 logic cells at four unique-word
lanes and ten SRAM macros.
The channelizer on the west side delivers the eight carriers time-multiplexed, one complex
sample per cycle at most. Each accepted sample is written into its carrier's capture ring
and leaves on the east side, towards the per-carrier demodulators, exactly 3,840 cycles
later. While a burst is in its ring, a shared estimator reads the burst's first 64 symbols
and sends a 64-bit record east ahead of the burst's first sample. The host configures the
block and reads each frame's records over AHB-Lite on the south side. The chip has one
Sukkur-BDE, serving one eight-carrier group.

The method follows the reference paper on open-loop carrier estimation for MF-TDMA signal
monitoring. Bursts are found from the energy envelope without a preamble, and the sample
phase is chosen per burst (Section III.A). The carrier offset and phase come from the
fourth power of the symbols, which removes the QPSK modulation, with the offset estimated
and removed before the phase is averaged (Section III.B).

The ports, the register map and the record layout are specified in the interface chapter.
The estimator's arithmetic is in the estimator chapter, and the test vectors and bench runs
are in the verification chapter.


Time base
---------

Times in the ``clk`` domain are values of ``now``, a 16-bit counter in ``clk_ctl`` that
advances each cycle and is reset only by ``rst_n``. A sample's arrival time is the value of
``now`` in the cycle in which it is on the west pins, one less than while the west port
register holds it, and the sample is on the east pins in the cycle whose ``now`` is its
arrival time plus 3,840. An age is ``now`` minus a stored time, modulo 65,536, and `Lag
walker and the marked time`_ says how the wrap is kept from hiding a late record.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Function
   * - ``west_in``
     - ``clk``, ``clk_front``
     - West port registers with a capture enable, carrier filter, arrival time stamp, and a
       slot tick for each ``west_slot`` of carrier 0 before the filter.
   * - ``ring_wr``
     - ``clk_front``
     - Per-carrier write pointer, extension pointer, last arrival time and occupancy. Decides
       delta, extension and anchor for each sample, drops overruns, and drives the write bus.
   * - ``energy_det``
     - ``clk_front``
     - Fast and slow envelopes, threshold with hysteresis, burst start and end, back-off mark,
       window tracking and slot power. Per-carrier state in an 8-entry register file.
   * - ``timing_est``
     - ``clk_front``
     - Delay-and-multiply metric for the four sample phases from detection to the window's
       end, best phase, and the request to the estimator.
   * - ``ring_mem`` (8)
     - ``clk_chain``, ``clk_ring[c]``
     - Wrapper of one 512x32 two-port macro. Sample and extension writes, lag walker,
       replay, the two estimator window readers, one stage of each chain, BIST mux and
       memory-enable assertions.
   * - ``delay_rd``
     - ``clk_east``
     - Merges the north and south east chains into the east port registers.
   * - ``est_queue``
     - ``clk_est``
     - Three requests per carrier, served oldest marked time first among the carriers whose
       ring is not running, and a burst given back by stage 1 after every other.
   * - ``est_fetch``
     - ``clk_est``
     - Stage 1. Reads the 64 symbols over port A (port B while writes hold port A) and streams
       their fourth powers.
   * - ``est_fft``
     - ``clk_est``
     - Stage 2. 64-point FFT of the fourth powers, peak search and interpolation.
   * - ``est_derot``, ``est_uw``, ``est_cordic``
     - ``clk_est``
     - Stage 3. Reads the symbols again over port B (port A while the replay holds port B),
       derotates them, averages the fourth power and searches the unique word with
       ``UW_LANES`` correlator lanes.
   * - ``rec_out``
     - ``clk``
     - Record assembly with lead and late flag, east record port, bank writes, frame and bank
       state.
   * - ``rec_mem`` (2)
     - ``clk_rec``
     - Wrapper of one 256x64 single-port macro, enabled only in the cycle of an access.
   * - ``ahb_if``
     - ``hclk``
     - AHB-Lite slave and the bus side of the request handshake.
   * - ``regs``
     - ``clk``
     - Registers, status, counters and host record reads.
   * - ``clk_ctl``
     - ``clk``
     - ``now``, root clock gates and their enable registers, carrier enable and disable
       sequences, memory BIST entry and ``east_zero``.
   * - ``mbist``
     - ``clk_bist``
     - March C- over all ten macros through their BIST ports.

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_2p_512x32``,
``sram_1p_256x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``). The ring macro of
carrier c is ``u_ring<c>/u_sram/u_macro`` and record bank b is
``u_rec_mem<b>/u_sram/u_macro``. Each macro has DLY tied high, its bit masks all ones and its
BIST pins driven by ``mbist``. Its read data is captured in registers at its pins one cycle
after the access, and pipelined towards the consumer from there.


Capture rings
-------------

Each carrier owns one RM_IHPSG13_2P_512x32 macro. Words 0 to 479 hold the carrier's samples
in arrival order, and the write pointer wraps from 479 to 0. Words 480 to 511 form the
extension ring, with a separate pointer that wraps from 31 to 0. The sample words hold
samples only, so a reader that knows where a window starts finds its samples at fixed
strides.

.. list-table:: Ring words
   :header-rows: 1
   :widths: 22 18 60

   * - Word
     - Bits
     - Content
   * - Sample (0 to 479)
     - [31:20]
     - I
   * -
     - [19:8]
     - Q
   * -
     - [7]
     - Slot flag
   * -
     - [6:0]
     - Delta, the cycles since the carrier's previous accepted sample (1 to 127), or 0 when
       the sample's next extension entry holds its timing
   * - Extension (480 to 511)
     - [31]
     - Anchor
   * -
     - [15:0]
     - Full delta (128 to 4,095) when the anchor bit is 0, arrival time when it is 1

A sample gets an extension entry when its delta exceeds 127. It is an anchor, with its
arrival time in the extension entry, when it is the first sample after the carrier's enable
or when the silence before it is 4,096 cycles or more. ``ring_wr`` finds a long silence
with a round-robin compare of ``now`` against each carrier's last arrival time, so the
decision is exact even when the silence exceeds the 16-bit time range. A sample is also an
anchor once two periods of 4,096 cycles have passed since the carrier's last anchor, so
that the lag walker regains an absolute time after any long silence, and the extension
entry carries the owning sample's ring address so that the walker can tell an overwritten
entry.

Such a refresh anchor can fall inside dense traffic, so it waits for a sample that arrives
at least 5 cycles after the carrier's previous one. Its extension word is written in that
gap, and the replay has the time to read it back (see Replay). Under the port rule a carrier
sends at most 480 samples with gaps of 4 cycles or less in a row, so a refresh anchor is put
off by at most 479 samples, all within about 1,920 cycles of the period boundary. For
example, a cluster of samples in consecutive cycles across that boundary keeps deltas of 1,
and the first sample after it that comes 5 cycles or more after the one before becomes the
anchor.

The rings are sized by the port rule of the interface chapter. At 14 Msample/s a carrier has
467.5 samples in flight over 3,840 cycles, and the rule allows 480. A sample needs an
extension entry after a silence of 128 cycles, so at most 31 of these are in flight. Refresh
anchors are over 4,096 cycles apart, so at most one more is in flight, and the extension
ring of 32 cannot overflow. The first anchor after an enable and an anchor after a long
silence follow a silence longer than the pass-through, so the ring is empty when they are
written. A refresh anchor is written while the ring holds older samples.

.. list-table:: Macro ports, highest priority first
   :header-rows: 1
   :widths: 12 88

   * - Port
     - Users
   * - A
     - Sample writes from the write bus, extension writes (in the next cycle without a sample
       write), stage 1 window reads, lag walker reads.
   * - B
     - Replay reads with their extension reads, stage 3 window reads, stage 1 window reads
       while sample or extension writes take port A, lag walker reads while port A is taken.

The write bus from ``ring_wr`` carries samples only and passes one registered stage per ring
along each row. When a sample has an extension entry, the bus carries the extension word
with it, and the ring wrapper writes it at 480 plus the ring's extension pointer in the next
port A cycle without a sample write. The next extension entry of the same carrier comes
after another silence of 128 cycles, or after a gap of at least 5 cycles for a refresh
anchor, and each of these gaps holds a cycle without a sample write of the carrier, so one
holding register is enough.

``ring_wr`` keeps each carrier's occupancy, the words written and not yet read by the
replay, from the ``freed`` pulses that the rings return. A sample that finds its ring
holding 480 unread words is dropped, is not seen by the detector, and is counted in the
carrier's overrun counter. A carrier that keeps the port rule loses no sample.

Replay
~~~~~~

Each ring wrapper replays its carrier on port B. The replay reads entries in order,
keeps at least four entries read ahead (the port B round trip plus one), decodes their
delta, extension delta or anchor, and counts down to each launch. An anchor is due at its
arrival time plus 3,840, and any other sample is due its delta after the sample before
it. The replay launches each sample into its ring's stage of the east chain exactly
``EAST_LATENCY`` cycles before its east time, where ``EAST_LATENCY`` is the chain depth from
that ring to the east pins, a parameter computed in the top. The word is freed when it is
read. ``ring_empty[c]`` rises when the carrier's last accepted sample has left the east pins,
``EAST_LATENCY`` cycles after its launch, so no gate closes on a sample still in a chain.

One carrier can be due in consecutive cycles, and the read-ahead covers that. A sample with
an extension entry needs a second read, of its extension word, which can only be issued once
the sample word is back, so the entry is ready 8 cycles after its sample word was read. The
sample word is read at the latest in the launch cycle of the entry four places ahead, which
is 3 cycles before the previous sample's launch when the samples between are due in
consecutive cycles. The entry is therefore ready in time when it follows the previous sample
by at least 5 cycles, which holds for a delta extension (128 cycles or more) and for a
refresh anchor (Capture rings). The first anchor after an enable or after a long silence
finds the ring empty.

Two samples cannot have the same east time, because the west port takes one sample per
cycle, so they cannot meet in a chain stage or at the merge, and the east stream is exact
for any arrival pattern that keeps the port rule.

Chains
~~~~~~

The north chain runs from ring 0 through rings 1, 2 and 3 to its sink, and the south chain
from ring 4 through rings 5, 6 and 7. Each ring has one registered stage in each of three
chains (east samples, stage 1 data on port A, stage 3 data on port B), which passes the
ring's word when it has one and the upstream word otherwise. The sinks are ``delay_rd``,
``est_fetch`` and ``est_derot``. The chain and write-bus stages of all rings share the gated
clock ``clk_chain`` and load only on the valid bit that travels with each word. They are
outside the ring gates, so a disabled ring does not stop another carrier's data. Extra
pipeline stages are added only through RTL parameters, and the latencies follow from them.

An east chain stage holds only the carriers of its own ring and of the rings west of it in
its row. Bit 2 of the carrier number is therefore the row's own and is not stored. The first
ring of a row (rings 0 and 4) stores no carrier bit at all, the second (rings 1 and 5) stores
only bit 0, and the others store bits 0 and 1.

Lag walker and the marked time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator needs the arrival time of each burst's marked first sample, and an address
alone does not give it. Each ring wrapper has a lag walker that reads the sample words in
order on port A, or on port B while writes or a window read take port A, and adds up
arrival times from the deltas, the extension deltas and the anchors. It reads when 8 samples
wait to be walked, or when at least one waits and no sample has been written for 8 cycles. A
quiet bus therefore always brings it up to the writes, and in a steady stream it reads once
per sample. The window reads of stage 1 and stage 3 go ahead of it on both ports, so neither
stage waits for the walk.

When ``energy_det`` detects a burst, it sends the marked address to the carrier's ring on the
write bus's side channel, 32 samples after the marked sample. Usually the walker has passed
that sample by then. It keeps its time and position, and a backward read takes the sample
words from the last walked sample down to the one after the marked sample, plus the
extension entries of those with a delta of 0, and subtracts their deltas from the walker's
time. An anchor's word holds a time and no delta, so when the carrier's last anchor lies
between the marked sample and the walker, the backward read starts from the sample before
that anchor, whose time the walker kept when it walked it. The backward read uses only
cycles that the walk leaves, on port B while port A is taken, and on port A once the bus
has been quiet for 8 cycles, so it delays neither the walk nor the window reads. After 64
writes it takes any free cycle ahead of the walk. A mark whose sample the walker has not yet
decoded (it holds up to two) is captured when the walk passes it, as before. Either way the
walker gives the time as ``marked_time`` with ``marked_valid``, and holds it until
``est_queue`` takes it with ``marked_take``. A backward read takes about 33 to 40 reads, long
before the window ends, so the time is ready when the request comes. The exception is a run of
samples in consecutive cycles, which holds port A so that the walk falls behind by the run's
length and catches up only after it. The time can then follow the request by up to the run's
length (223 cycles in the example of the Record deadline section).

A time is taken only when its request has filled the queue entry, and the request reaches
the queue several cycles after the window's last sample. The next burst can be detected in
those cycles, and its backward read can end before the take. The walker therefore keeps a
second finished time behind the one on its outputs and shows it in the cycle after the take.
For example, a burst marked at sample 96 whose window ends with sample 351 gets its time
taken after the next burst, detected at sample 353 and marked at sample 321, has finished
its backward read, and both bursts get their records. Times leave in mark order, so the walk
does not read the word of a mark ahead of it while an older mark's backward read runs, and
that backward read then has the cycles that the walk leaves. Since marks come at least 224 samples
apart, a third time can only finish while the oldest one's request was dropped or its window
abandoned. The walker then discards the oldest time. The queue may have sampled that time in
the same cycle, so the walker ignores a take in the cycle that follows.

The walker cannot lose its count on a stream that keeps the port rule. It loses a word only
when the writes get 481 samples ahead of it. Its oldest unwalked sample must then be more than
3,840 cycles older than the newest, since the ring holds 480 samples and the rule allows 480
in any 3,840 cycles, and in all that time the walker must not have read once. But after at
most 8 writes it asks for a port in every cycle, and it is refused only while both ports are
taken. Port A is taken by at most 511 writes in any 3,840 cycles (480 samples and 31
extension entries) and by window reads. Stage 1 reads 64 words per window and attempt, and
stage 3 takes port A only while the replay holds port B. Stage 1 reads at most three windows
in 3,840 cycles, so the walker is refused in at most about 1,200 cycles (511 writes, 192
reads of stage 1 and 480 of stage 3). Each given-back attempt adds up to 64, and it needs a
run of 16 samples that meets the replay, so even 30 of them leave over 700 cycles. The walk
needs 480 reads and a backward read at most about 80 per mark, and marks come at least 224
samples apart, so it still keeps up. This covers the case that the bench run ``corners`` builds
on purpose (Walker lap in the verification chapter), two runs of one carrier in consecutive
cycles 3,843 cycles apart, where the second is written while port B replays the first. An
earlier walker stopped 32 samples short of the writes on a quiet bus, and there it fell 487
samples behind and lost its count until the next anchor.

Apart from an old time, a backward read reports the time as unknown, which sets the late bit,
in three cases only.
The word after the marked sample is overwritten before it is read, an extension entry that
it reads belongs to a sample outside the range or has been overwritten, or a second anchor
lies in the range. The first means that 481 samples have arrived since the marked sample,
more than 3,840 cycles, and the second that more than 32 extension entries (30 of them after
silences of at least 128 cycles) have, so the marked sample is older than 3,776 cycles in
both. A carrier's anchors are at least 4,096 cycles apart, so the third implies the same.
In each case the record leaves with a lead below 64, and the late bit means what the
interface chapter says. A walk that does lose its count, which needs a stream that breaks the
port rule (such as an overrun), reports unknown times until it walks an anchor.

Ages are taken modulo 65,536, and a carrier can fall silent for longer, so every time is
checked while it is held. The walker compares each time it holds with ``now`` in every cycle:
the one on its outputs, the one behind it, the time of the last walked sample and that of the
sample before the last anchor. A time older than 3,776 cycles is marked old and leaves as
unknown, which sets the late bit. A sample is walked within the walk's lag of its write, far
below 3,776 cycles, so each walked time starts young and is marked old long before its age
could wrap. A backward read starts from a walked time and inherits its mark, and it also adds
up the cycles it steps back and marks the result old when they exceed 3,776, since up to 31
extension deltas of up to 4,095 cycles can exceed 65,536 together. Once the queue has taken
the time, whoever holds it (the queue, each stage and ``rec_out``) sets the burst's sticky late
bit as soon as its age exceeds 3,776 cycles, and none of them holds a burst for anywhere near
65,536 cycles. The late flag is therefore exact for a window that spans a silence of any
length. For example, a window whose carrier falls silent for 65,536 cycles after the detection
leaves with late 1 and lead 0, where a 16-bit age alone would give late 0 and a lead of about
1,400.


Burst detection
---------------

``energy_det`` handles one sample per cycle and keeps each carrier's state in an 8-entry
register file. A carrier can deliver samples in consecutive cycles, so the pipeline forwards
the state. For each accepted sample:

.. code-block:: text

   p  = (I*I + Q*Q) >> 8                      16 bits unsigned
   ef = ef + (((p << 4) - ef) >>> 2)          20 bits unsigned, 4 fraction bits
   es = es + (((p << 4) - es) >>> k)          while the carrier is idle only
   k  = 2 for the first 128 samples after the enable, 7 after that
   start: idle, warm-up over, ef > es + (DET_ON << 4)
   end:   window complete, ef < es + (DET_OFF << 4)

The differences are computed on 22 signed bits, and both envelopes are updated with the
current sample before the comparison. The end condition is checked from window sample 255
on, and ``es`` does not move on the sample that meets it. No burst is detected in the 128 warm-up samples after
an enable, during which the slow envelope settles on the noise floor. A burst already
running when its carrier is enabled is therefore not found. A carrier can open a second
burst in one slot once the first window is complete and the end condition has been met.

The detector crosses its threshold some samples after a burst really starts. When sample n
starts a burst, the marked first sample is n - 32 (the back-off D), at ring address
(a\ :sub:`n` - 32) mod 480. The 256-sample window runs from n - 32 to n + 223, so the
detection sample is window sample 32. At window sample 255, ``energy_det`` reports the
window's end with the slot power ``ef[19:8]`` after that sample's update. A window in
progress is abandoned, with no request, when the carrier is disabled.

D covers the detector's lag. For a step from the noise floor to a burst whose power exceeds
the floor by r times ``DET_ON``, the fast envelope closes a quarter of its gap each sample,
while the slow one, still idle, follows at 1/128. Their difference rises to 0.88 of the
step at the 12th or 13th sample and then falls. A clean step with r of 1.14 or more is
therefore detected within 13 samples, a smaller one never, and one with r of 2 within 3
samples. D = 32 leaves 19
samples, almost five symbols, for the ramp at the burst's start and the noise on the
envelope. The window therefore starts 5 to 8 symbols before a clean burst, and a unique word
that begins within the burst's first 23 symbols lies inside the search range.

Timing phase
~~~~~~~~~~~~

``timing_est`` keeps, for each carrier, the last four samples and four 22-bit saturating
accumulators, cleared at the enable. For each sample from detection to the window's end
(window samples 32 to 255) it adds a delay-and-multiply metric against the sample one symbol
earlier to the accumulator of that sample's phase:

.. code-block:: text

   vr = I*I4 + Q*Q4
   vi = Q*I4 - I*Q4
   m  = (|vr| + |vi|) >> 10
   A[window sample mod 4] += m

At the window's end the phase is the index of the largest accumulator, the lowest on a tie.
``timing_est`` sends the request (carrier, marked address, phase, slot power) to
``est_queue`` and clears the accumulators. The request is in the queue at most 14 cycles
after the clock edge that captured the window's last sample.


Estimator
---------

``est_queue`` holds a queue of three entries for each carrier, each with the marked address,
phase, slot power, marked time and sticky late bit. A carrier's entries are timed, started
and finished in the order of its requests, and its oldest entry without a time takes the
ring's marks in turn. A request that finds all three of its carrier's entries held is dropped
and counted (QUEUE_DROP). The Record deadline section bounds a burst's stay and says for which
streams that shows that no request is dropped. Stage 1 takes the waiting entry with the oldest
marked time, the lowest carrier on a tie, and passes over a carrier whose ring is running
(``ring_running``).

Both window readers share the ring's two ports with the writes and the replay. Stage 1 reads
on port A, and on port B in cycles where sample or extension writes hold port A. Stage 3 reads
on port B, and on port A in cycles where the replay holds port B. A reader therefore waits for
long only where writes hold port A while the replay holds port B, which happens when a run or
a dense cluster meets the replay of the carrier's samples of 3,840 cycles before. The ring
raises ``ring_running`` when that was the case in four or more of the last eight cycles (the
count covers the eight cycles before the last one). Dense writes alone, such as pairs of
samples or a cluster in seven of every eight cycles, leave port B free and do not raise it.
The queue also holds back the burst it offers when the flag rises before stage 1 takes it.

A run can also start after a stage has begun a window read of its carrier. What the stage
does then depends on how far the window has got. Before the 32nd word nothing downstream has
used the words, since the FFT's first stage has only stored them and stage 3 has no half sum
complete. When the stage has waited 16 cycles for a word while the ring's ``ring_running`` is
high, it gives the burst back and stops the ring's reader. Stage 1 rewinds the FFT to the
start of the frame, and stage 3 restarts its half-sum and correlator counts, so the attempt
costs the words read so far and about 32 cycles (the wait and the 16 cycles after the
give-back). From the 32nd word on, the words have passed into the butterflies and the first
half sum, and a give-back would waste them. The stage therefore keeps the burst and waits for
the run to end. Only after 64 cycles without a word does it give the burst back, and stage 1
then completes the FFT frame with empty steps as a flush, while stage 3 lets the rest of the
window pass as empty words and drops the result, which it marks void.

For stage 1 the queue counts the entry as not started. That entry then comes after every
other waiting burst, so a carrier whose traffic stops its burst again and again costs the
others one attempt at most. It cannot stop the burst for ever. A give-back needs 16 cycles
without a word, so a run of at least 16 samples that meets the replay, and a burst taken
again after the run gets its 64 words within about 90 cycles. Stopping it again and again
would take such a run every 110 cycles or less, over 550 samples in 3,840 cycles, more than
the port rule allows. Stage 3 parks the burst, and the queue keeps the burst's coarse offset
in its entry, so every burst of the queue can be parked and parking never waits. A stage 2
result whose ring is running when it comes up, or whose carrier has a burst parked, is parked
without a read. A parked burst starts again once its ring stops running and stage 2 offers no
result that can start. Parked carriers take turns, from the one after the carrier restarted
last, so a carrier whose runs stop its burst again and again comes after every other parked
burst that can start. A carrier's bursts keep their order, since its parked bursts are the
entries right after those that stage 3 has taken. After a give-back each stage waits 16 cycles
before its next command, so that no word of the stopped read is still on the return chains.

The three
stages work on three bursts at once and pass only the burst's carrier and window address
along, while its other fields stay in the queue until its result leaves. ``est_busy[c]`` is
high while the queue, a stage or ``rec_out`` holds a burst of carrier c.

.. list-table::
   :header-rows: 1
   :widths: 10 28 40 22

   * - Stage
     - Units
     - Work
     - Cycles per burst
   * - 1
     - ``est_fetch``
     - Reads the 64 symbols at the marked address plus the phase, stride 4, on port A, or on
       port B in cycles where writes hold port A, and streams their fourth powers into the FFT.
     - about 84
   * - 2
     - ``est_fft``
     - Drains the FFT, finds the peak among 64 bins and interpolates the offset.
     - about 70
   * - 3
     - ``est_derot``, ``est_uw``, ``est_cordic``
     - Reads the symbols again on port B, or on port A in cycles where the replay holds port B,
       derotates them by the offset, averages the fourth
       power, loads the correlators, searches 32 positions in ceil(32/``UW_LANES``) cycles,
       and turns the result into a phase.
     - about 73 + ceil(32/``UW_LANES``)

At 3.5 Msym/s, port A gives up one write per sample of its carrier, 12% of its cycles, and
stage 1 reads on port B in those cycles unless the replay has it (the walker reads in the
cycles that the window reads leave), so the 64 reads of stage 1 take at most about 73 cycles,
84 with the command's latency and the pipeline (estimator chapter, Timing). Port B gives up 12%
to the replay, and stage 3 reads on port A in those cycles unless writes or stage 1 have it,
so those of stage 3 take about 73. The occupancy, the longest stage, is budgeted
at 100 cycles against the requirement's 180, for any ``UW_LANES`` from 4 to 16. The
latency from the start of stage 1 to the record's exit is budgeted at 360 cycles. Samples of
one carrier that arrive in clusters take more port cycles while they last, so the budgets
assume the evenly spaced arrival of a channelizer. Under clustered arrival a window read
also waits in cycles where the carrier's writes hold port A while its replay holds port B,
and for the other stage's read of a window of the same carrier, at most 64 reads. A read that
gets a word at least every 16 cycles goes on. One that gets none for 16 cycles while the ring
runs ends in a give-back before the 32nd word, which costs the words read so far and about 32
cycles. From the 32nd word on the read waits up to 64 cycles, so a run that starts just before
the last word lengthens it to at most about 147 cycles, or ends in a give-back after an
attempt of at most about 165 (a whole read of 84, the wait and 16 cycles). Traffic of another
carrier does not add to it, since each carrier has a ring of its own.

The first window read of stage 1 and that of stage 3 each check that the window's first word
still holds its own sample. When that read is granted, the ring wrapper counts the samples
written after the word, modulo 480, from its write side (a port A write in the same cycle
included). The window's last sample is in the ring before stage 1 takes the burst, so at least
252 samples follow a live first word, and a count below 252 means that 480 or more have been
written and the address holds a newer sample. The count is exact up to 731 samples. A word is
overwritten only after 480 newer samples, which take at least 3,840 cycles under the port rule,
so a burst that fails the check is already late by its age, and so is one whose first word is
older than the count can tell. A burst that fails the check is marked late, and its record
carries estimates from whatever the ring held. The replay's reads play no part, so a first word
that the replay has read ahead after a silence still passes. The arithmetic of all three stages
is in the estimator chapter.

Record deadline
~~~~~~~~~~~~~~~

A record must leave while the age of its marked sample is 3,776 cycles or less (3,840 minus
the lead of 64). The window's last sample arrives 255 sample periods after the marked
sample, 255 x 115 / (4 Rs) = 7,331.25 / Rs cycles with Rs in Msym/s, which is 2,095 cycles at
3.5 Msym/s. The request is in the queue 15 cycles later, 14 after the edge that captures
the sample. When all eight carriers end windows together, the last request waits for seven
occupancies and then needs up to 360 cycles. With the occupancy budget of 100 cycles:

.. code-block:: text

   age = 7,331.25 / Rs + 15 + 7 x 100 + 360 <= 3,776   gives   Rs >= 2.72 Msym/s

The lead is guaranteed from 2.8 to 3.5 Msym/s. At 2.8 Msym/s the last of eight records
leaves at age 3,693, 83 cycles inside the deadline, which also holds for an occupancy of up
to 111 cycles.

.. list-table:: Age of the last of eight simultaneous records, occupancy 100
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rs (Msym/s)
     - Sample period
     - Window span
     - Age at exit
     - Lead
   * - 3.5
     - 8.21
     - 2,095
     - 3,170
     - 670
   * - 3.0
     - 9.58
     - 2,444
     - 3,519
     - 321
   * - 2.8
     - 10.27
     - 2,618
     - 3,693
     - 147
   * - 2.5
     - 11.50
     - 2,933
     - 4,008
     - late

Below 2.8 Msym/s the lead is met only when fewer bursts end together. A lone burst meets it
down to 2.16 Msym/s, and below 1.94 Msym/s the window alone outlasts 3,776 cycles, so no
schedule can meet it. A record that misses the deadline is still sent and stored, with the
late flag set and a lead of 0, and ``LATE_COUNT`` counts it. The range below 2.8 Msym/s is a
shortfall against the requirement and stays on the project's open list with this figure.

The port rule lets a carrier send its samples in runs of consecutive cycles, so the time
between one carrier's requests is not set by its symbol rate. Its window ends are at least
224 samples apart, because a detection comes only after the previous window has ended and
the marked sample lies 32 samples before it. Any 3,840 cycles hold at most 480 samples of the
carrier, so at most three of its window ends fall within 3,840 cycles, and its fourth request
enters the queue at least 3,826 cycles after its first (3,840 less the 14 cycles of request
latency). Three entries per carrier therefore hold every request as long as each burst leaves
the estimator within 3,826 cycles of entering the queue.

A run that meets the replay of the carrier's own samples shuts both ports of its ring, and it
costs the estimator one stage visit of at most about 165 cycles, within the 180 cycles per
burst of the requirements. Stage 1 does not take a burst of a carrier whose ring is running,
and stage 3 parks such a result without a read. A read that the run shuts out before the
window's 32nd word ends in a give-back after 16 cycles without a word, and the stage is free
16 cycles later, so that attempt lasts at most about 73 cycles (31 words with the command's
latency, and 32 cycles). From the 32nd word on the stage waits for the run to end. A wait of
fewer than 64 cycles only lengthens the read, to at most about 147 cycles, and a longer one
ends in a give-back, an attempt of at most about 165 cycles (a whole read of 84, the 64
cycles of the wait and 16 after the give-back). After a give-back the burst waits for its own
ring, while the stages serve the others. Stage 3 can park every burst of the queue, so no
state of its parked bursts makes it wait for a ring. A burst also waits for its marked time,
which can follow the request by up to L cycles after a run of L samples (Lag walker and the
marked time), but stage 1 serves other bursts meanwhile. For example, one carrier sends 480
samples in consecutive cycles, whose first 256 form burst A's window and whose last ends burst
B's window, so the two requests come 224 cycles apart. A's time follows its request by about
220 cycles, and stage 1 reads A's first word a few cycles after the time. In the bench's
clustered segment (verification chapter, Queue segments) A's record leaves 298 cycles after the
run's last sample.

The stay of a burst that no stage gives back or parks, and whose carrier has no burst given
back or parked ahead of it, is bounded as follows for a stream in which no run shuts a ring
while a stage reads from it, with the occupancy budget of 100 cycles:

.. code-block:: text

   stay <= max(T, 23 x 100 + 2 x 100) + 360 + 100 + W = 2,960 + W   for T <= 2,500

The terms are the wait T for the burst's own time, the 23 other entries that the queues hold,
two bursts that enter later with an older marked time, the latency of the burst itself, one
parked burst that stage 3 restarted while stage 2 offered nothing and that is under way when
the burst's result comes up, and the wait W for its own ring. Stage 3 starts a result that can
start ahead of every parked burst, so no later restart comes before it. W holds the cycles in
which its ring runs while the burst waits, at most 480 since they need the carrier's writes.
With W up to 480 the stay is 3,440 cycles, within 3,826, so a carrier none of whose bursts is
given back or parked never loses a request in such a stream. This covers eight carriers that
send runs in turn, each of which meets the replay of the carrier's run one period before (the
bench's run of eight carriers in turn, verification chapter, Runs in turn), as long as no run
shuts a ring while a stage reads from it.

Where runs shut rings during reads, each of the 26 stage visits ahead of the burst can last up
to about 165 cycles, and the same terms give 26 x 165 + 360 + 165 + W, over 3,826 cycles, so
the bound does not show that every request is held. The wait from the 32nd word on is what
costs it: a stage that gave the burst back after 16 cycles at any point of the window kept each
visit within about 105 cycles, which fitted the bound, but then spent a whole read on every run
that met a window in its second half. A burst that a stage gives back or parks, or one behind
it in its carrier's order, is not covered either. Stage 1 serves it after every entry that
waits without a give-back, and stage 3 restarts it only when stage 2 offers no result that can
start, so bursts requested after it go first as well, up to 21 of the other carriers within
3,826 cycles. Among parked bursts, each other carrier's goes ahead of it at most once while it
can start. No stream that drops a request has been found, and the case is on the project's
open list.

Among eight simultaneous bursts, the runs' attempts and waits add to the last record's age. A
burst that stage 3 parks is read again after the results that stage 2 still offers, so it
leaves about one stage 3 read after the last of the others. With the budgets, k parked
bursts whose attempts ended before the 32nd word raise the lowest rate at which the lead is
met:

.. code-block:: text

   age = 7,331.25 / Rs + 15 + 7 x 100 + 360 + k x (100 + 73) <= 3,776   for k parked bursts

which gives 2.90 Msym/s for one, 3.11 for two and 3.36 for three, and a run that a stage waits
out in the second half of a read costs at most its 64 cycles of wait. The measured costs are well inside
these budgets. In the give-back segment of the bench (verification chapter, Give-backs one
after another), seven runs meet their replay behind eight windows at 2.807 Msym/s, stage 3
gives back or waits for five of them, and every record leaves at least 89 cycles before its
deadline, where the RTL before the wait left two records late by 34 and 104 cycles. The lead
for eight simultaneous bursts with runs at the low end of the rate range therefore rests on
measured streams, not on the budgets, and is on the project's open list.

A burst whose window spans a silence is older than its sample count suggests and can be late
at any rate, as the lead counts from its marked sample.


Records, frames and banks
-------------------------

Stage 3 hands ``rec_out`` one result per burst. ``rec_out`` computes the age from the marked
time in the cycle the record leaves, so the lead is exact at the pin, and sets the late flag
when the sticky bit is set or the age exceeds 3,776. The record goes out on the east record
port and is stored in the bank that is the write bank in that cycle, and a late record also
pulses the late counter. At most one record leaves per cycle. The record layout is in the
interface chapter.

The two RM_IHPSG13_1P_256x64 banks hold one frame's records each. Slot ticks come from
carrier 0's ``west_slot`` before the carrier filter, so frames go on while carriers are
disabled. The frame counter and the bank state therefore run on the ungated ``clk``, with
enables from the ticks and the commands. A frame boundary is the tick that completes
``FRAME_CFG`` ticks since the last boundary, or since reset. A change of ``FRAME_CFG``
applies from the next tick, and a count already past the new value ends the frame at that
tick.

One bank is the write bank and the other is the readable bank, which the host reads through
the record window. At a boundary the banks swap if the readable bank has been released by
the host. The released bank becomes the write bank with a count of 0, the new frame's number
and its released flag clear, and the old write bank becomes readable. If the readable bank
has not been released, the write bank stays where it is and is closed, and all records are
dropped and counted in ``FRAME_DROP`` until a swap. A force swap from the host swaps at once
if the readable bank is released, and does nothing otherwise. A force swap does not count a
frame, and the new write bank takes the current frame number.

A record goes to the bank that is the write bank in its exit cycle, so a burst that began
before a boundary can be stored in the next frame's bank. A bank holds 256 records at most.
The count has nine bits, and a record that would be the 257th is dropped from the bank and
counted in ``FRAME_DROP``, though it still leaves on the east port. After ``rst_n``, bank 0
is the write bank, bank 1 is released, and both counts and frame numbers are 0.

The record macros raise MEN only in the cycle of an access. A record write and a host read
use different banks, and ``rec_out`` orders the two accesses when a swap puts them on one
bank within a cycle, as the interface chapter states.


Carrier enable and disable
--------------------------

``clk_ctl`` runs one sequence per carrier, with the states OFF, ON and DRAINING. It compares
each bit of ``CTRL`` with its carrier's state in each cycle, so a host write takes effect
through the sequences and does not cut one short.

An enable starts when the carrier's bit is 1, the carrier is OFF and no memory BIST run is
in progress:

1. ``clk_ctl`` opens ``clk_ring[c]``, together with ``clk_front``, ``clk_chain`` and
   ``clk_east`` if they are closed.
2. It pulses ``carrier_clear[c]``, which clears the carrier's pointers, occupancy and last
   arrival time in ``ring_wr``, its detector and timing state, and ring c's walker, marks
   and replay.
3. It sets ``ring_on[c]``, which lets ring c raise MEN.
4. It sets ``carrier_open[c]``, and the carrier is ON. Its next sample is accepted and
   written as an anchor, so that it is due east exactly 3,840 cycles after it arrived.

A disable starts when the carrier's bit is 0 and the carrier is ON:

1. ``clk_ctl`` clears ``carrier_open[c]``. Samples of the carrier are dropped at the west port
   from the next cycle, and a window in progress is abandoned. A window is in progress until
   six ``clk`` edges after the edge that captures its last sample, so a close in that time
   abandons it. The carrier is DRAINING.
2. It waits until ``ring_empty[c]`` is high, which means all accepted samples have left east,
   and ``est_busy[c]`` is low, which means no request, stage or ``rec_out`` holds a burst of
   the carrier. A burst whose window ended before the close is estimated and its record sent
   as usual. Stage 3 may still read ring c while the carrier drains, which is why the ring
   stays on until ``est_busy[c]`` falls.
3. It clears ``ring_on[c]``, and both MEN of ring c are registered low.
4. In the next cycle ``clk_ring[c]`` closes, and the carrier is OFF.

A 1 written for a carrier that is DRAINING waits until the carrier is OFF and then enables
it. Sequences of different carriers run independently. ``clk_front`` closes when no carrier
is ON or DRAINING, and ``clk_east`` when no ring is on, after ``east_zero`` has held the east
port registers at zero for two cycles. ``clk_chain`` closes 8 cycles after no carrier is ON
or DRAINING. ``clk_est`` does not follow the carriers but the estimator's work, as described
under Clocking.


Memory BIST
-----------

A rising edge of ``mbist_start``, seen through ``sync_2ff``, requests a run. The
synchronizer and the previous value that ``clk_ctl`` compares with both reset to 1, so a
level held high over ``rst_n`` is not an edge. ``clk_ctl``
accepts it only when all carriers are OFF, ``est_busy`` is 0 and no host record access is in
flight. Otherwise it refuses the request, sets ``MBIST_REFUSED`` in ``STATUS`` and leaves
``mbist_done`` as it is, and a new rising edge is needed. A rising edge during a run is
ignored.

When it accepts, ``clk_ctl`` clears ``mbist_done`` and ``mbist_fail``, resets the bank state
and forces all clock gates open. The bank state becomes that after ``rst_n``, except that
bank 0 takes the current frame number. Bank 0 is the write bank with a count of 0 and its
released flag clear, and it is open even if the write bank was closed before. Bank 1 is the
readable bank, released, with a count of 0 and frame number 0. The frame counter and the
count of slot ticks since the last boundary are not changed, so the next boundary falls where
it would have fallen without the run. For example, a start while bank 1 is written and closed
in frame 2 gives ``BANK0_STAT`` 0x8002_0000 and ``BANK1_STAT`` 0x4000_0000. We reset the roles
rather than keep them because the test overwrites both banks, so neither holds records any
more.

Until the run ends, record-window accesses get ERROR and carrier enables wait. Frame
boundaries and bank commands act on the bank state as usual, since no record moves, so the
first boundary during the run swaps to bank 1, which the start released. A boundary or a
``BANK_CMD`` write close to the start can act before or after it, as the interface chapter
states.

``mbist`` raises BIST_EN on each macro with MEN and BIST_MEN low in the cycle before and the
cycle after the change, as the SRAM datasheet requires. The BIST clock pins are on the same net as the functional clock pins, so a change
of BIST_EN makes no clock edge. The March C- test runs on all ten macros in parallel, with
addresses above 255 skipped in the banks, and is followed by a read pass through port B of
each ring. BIST_EN then falls with the same guard cycles.

At the end ``mbist_done`` rises with ``mbist_fail`` valid, and both hold until the next
accepted start or ``rst_n``. The gates return to their normal enables. The rings hold March
data, but a carrier can only come back through the enable sequence, which re-anchors its
ring, so no March word reaches the east port. The banks hold March data too, but both counts
are 0, and a host read beyond a bank's count returns zero without an access, so no March
word is read as a record.


Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through ``reset_sync``
two edges of their clock later. In scan shift, ``test_mode`` bypasses the synchronizers.

A reset of ``rst_n`` alone puts the whole ``clk`` domain in its reset state while the bus
clock runs on. ``CTRL`` is 0, so all carriers are OFF and all ring gates are closed. Registers
return to their reset values, the counters to 0, and the banks to their reset state. Samples
in the rings and bursts in the estimator are lost, so a sample accepted before the reset
never leaves east. West samples are dropped from the assertion on, and the east outputs are
zero. A memory BIST run in progress stops, with ``mbist_done`` and ``mbist_fail`` low. An
access to a macro that the assertion cuts can corrupt the addressed word, which is harmless
because no ring word is read after reset before it is written again, and the bank counts are
0. ``ahb_if`` sees the domain's reset state through a synchronizer. It answers each
access with ERROR while the domain is in reset, including an access in flight when the reset
falls. After the release it serves accesses normally once it has seen the domain out of
reset.

A reset of ``hresetn`` alone clears ``ahb_if`` and nothing else. The datapath, the registers
and the records run on. An access in flight is abandoned with no answer, and its request
falls. If ``regs`` had already seen the request, it completes it, so a write may take effect,
and then drops its acknowledge. The request's address, direction and data registers are not
cleared by ``hresetn``, so that a request completed this way uses the values it was raised
with. While ``ahb_if`` is in reset it holds ``ahb_hreadyout`` low, so a transfer that the
master starts in the first cycle after the release waits in its address phase until the
interface can take it. After the release ``ahb_if`` treats the acknowledge as high
until its synchronizer has shown it low, so the first access waits for the abandoned
handshake to return to zero and is then served normally.

The interface chapter gives the outcomes at the ports, with the number of cycles.


Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``PASS_DELAY``
     - 3,840
     - Cycles from the west pins to the east pins
   * - ``RING_WORDS``
     - 480
     - Sample words per ring
   * - ``EXT_WORDS``
     - 32
     - Extension entries per ring
   * - ``DELTA_MAX``
     - 127
     - Largest delta in a sample word
   * - ``ANCHOR_GAP``
     - 4,096
     - Silence after which the next sample is an anchor
   * - ``D_BACKOFF``
     - 32
     - Samples from the marked first sample to the detection sample
   * - ``WINDOW``
     - 256
     - Samples in the estimation window (64 symbols)
   * - ``RECORD_LEAD``
     - 64
     - Cycles by which a record must precede its marked sample on the east port
   * - ``LATE_AGE``
     - 3,776
     - Largest age at which a record is on time
   * - ``WARMUP``
     - 128
     - Samples after an enable with no detection
   * - ``UW_LANES``
     - 4
     - Correlator lanes, a parameter of ``sukkur_bde`` accepted from 4 to 16


Floorplan
---------

The die is twice as wide as it is tall, and the core sits 10 um inside it. The core area
comes from 53% utilization of the first synthesis, counted as sign-off counts it (cells, taps
and macros over the core). The final outline is set at RTL freeze and then joins the locked
limits as a goal. The supply taps are set by the power-grid stage, and sign-off reads them
from the configuration. The plan is 32,000 instances (requirements), and the figures below
bracket the core from it. They take the core as twice as wide as it is tall, since the
margin changes its aspect by less than 1%. The design misses the plan, as RTL freeze below
gives, and the measured outline there was sized from the synthesized cells.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 1.392 mm\ :sup:`2`
     - 8 x 685.49 x 219.77 plus 2 x 784.48 x 118.78 um\ :sup:`2`
   * - Logic area
     - 0.54 to 0.67 mm\ :sup:`2`
     - 32,000 instances at 17 to 21 um\ :sup:`2` with scan flops
   * - Core area
     - 3.65 to 3.89 mm\ :sup:`2`
     - (macros + logic) / 0.53
   * - Core width
     - 2.70 to 2.79 mm
     - square root of twice the area
   * - Core height
     - 1.35 to 1.40 mm
     - half the width
   * - Row of four rings
     - 2.772 mm
     - 4 x 685.49 + 3 x 10 um, too wide
   * - Row of three rings
     - 2.076 mm
     - 3 x 685.49 + 2 x 10 um
   * - Free corner width
     - 0.63 to 0.71 mm
     - core width minus a row of three
   * - Band height
     - 0.91 to 0.96 mm
     - core height minus 2 x 219.77 um
   * - Height of the 3/7 pair
     - 0.52 mm
     - 2 x 219.77 + 80 um
   * - Band above and below the pair
     - 0.20 to 0.22 mm each
     - (band height - pair height) / 2

Four rings in a row would leave no room at the smallest core and 19 um at the largest, so
each long edge takes three. The north row holds rings 0, 1 and 2, west to east, in
orientation R0, so their pin edges face south. The south row holds rings 4, 5 and 6 in MX,
pin edges facing north. Both rows stand against their core edges, flush with the east edge,
with 10 um between macros for the power straps. That leaves the north-west and south-west
corners free.

Rings 3 and 7 stand face to face at the east end of the band, ring 3 (R0) above ring 7 (MX),
about 100 um in from the east edge so that the east pins, ``delay_rd`` and ``rec_out`` have a
column beside them. The 80 um channel between their pin edges holds both wrappers. The band
keeps at least 0.20 mm above and below the pair for the register strips of rings 2 and 6,
so the channel can be widened to 160 um after the first placement without crowding them.

The band holds the logic. The front end takes the west end and the north-west corner, beside
the west pins, and the estimator takes the middle. The AHB interface and the memory BIST
controller sit in the south-west corner, beside the south pins. The two record banks stand
face to face against the west edge, the lower one in MX and the upper one in R0, with a
120 um channel for their wrappers. The channel was planned at 40 um and widened because
global routing overflowed at its east end after timing repair, where both banks' data buses
and their hold buffers run. The lower bank stands about 120 um above the south row, so
that ring 4's register strip, which starts 0.63 to 0.71 mm from the west edge, keeps its
room. The bank pair is 784.48 um wide and 277.56 um tall.

Each ring wrapper keeps its capture, write and replay registers in a strip along its macro's
pin edge, with the capture registers within 50 um of the DOUT pins. The write bus runs east
along both rows from the front end. The replay chains run east to ``delay_rd``, and the
estimator's read chains run to the middle of the band.

The west inputs enter on the west edge at the front end's height. The east outputs leave on
the east edge between the rows, beside the east column. The 118 AHB, test, clock and reset
pins sit on the south edge of the free south-west corner, since the south row blocks Metal1
to Metal4 further east. Pins use Metal3 on the west and east edges and Metal2 on the south
edge.

The macros block Metal1 to Metal4 and have all their signal pins on one edge. Each macro has
a 10 um halo on all sides that placement keeps free, and soft blockages keep the placer out
of gaps too narrow to route. Signals use Metal1 to Metal5. The floorplan script computes each
position from the real core and fails when a macro does not fit, overlaps another, or faces
the wrong way.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5497edc, with ``UW_LANES`` at 4. Any later change to ``rtl/``
needs a reason from a report, a review finding or a failing test, named in its commit. The
first freeze, at ce737c3, went through the whole flow and sign-off. The change to 5912d63
answers that run's failing gate-level tests: a record read beyond the readable bank's count no
longer reaches the SRAM. The change to 26bc9c3 answers the power check on the routed netlist of
5912d63, where two carriers drew 52.1% of full load against at most 40%: ``clk_est`` opens
only for the estimator's work and the west port registers load I and Q only for carriers that
are on (see Clocking and Power). The changes to 562c8f4, 54a8011 and 81db7d1 answer the rtl
check and failing bench runs. The change to c80552c answers six cases that failed at the
ports of 81db7d1 (run record "RTL fix 2", with the three-entry queue and the walker's second
time) and the clock-tree stage's path through the new queue. The changes to 9c2ce6b and 744e944
answer a review finding on clustered arrival (design review V1): the window reads go ahead of
the walker on port A, and stage 1 passes over a carrier whose ring is in a run (run record "RTL
fix 3"). The changes to 247104a, 10dc194 and 5497edc answer a late flag that a window spanning a
silence of about 65,536 cycles did not set, a lone burst that the pass-over held back behind
pairs of samples, and the review findings on clustered arrival (design review W1, W2 and X1):
the walker ages every time it holds, stage 1 reads on port B while writes hold port A, and the
pass-over counts the cycles of the last eight in which stage 1 would be shut out of both ports
(run record "RTL fix 4"), counted one cycle later for the placement's timing. Synthesis of 26bc9c3 (``make
synth``) gave the figures below, and the core was sized from them at 53% utilization, twice as
wide as it is tall. Synthesis of the frozen RTL gives 175,334 synthesized cells, 85,179 of
them logic cells, and starts at 59.00% utilization at the floorplan. The design misses the plan
of 32,000 instances, since the size check allows at most 48,000 synthesized cells (1.5 times
the plan). The eight ring wrappers alone hold about 25,000 cells and the estimator about
19,500 at 81db7d1, and every flip-flop is a scan flop (run record "First synthesis and the
unique-word lane count").
The die and core are the same as at 5912d63. From then on they are fixed numbers in the
block's setup, so a later RTL change leaves the macros and pins where they are. The VDD taps
are those of the freeze, and the VSS taps moved 40 um west after it, so that a chip strap
can reach every tap (below). The floorplan stage reports the starting utilization of each synthesis and stops
when the cells need more than the placement density outside the macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Logic cells, without synthesis buffers and tie cells
     - 64,876
   * - Logic cell area
     - 1,383,429 um\ :sup:`2`
   * - of which flip-flops
     - 893,311 um\ :sup:`2`
   * - Macro area, ten SRAMs
     - 1,391,562 um\ :sup:`2`
   * - Cell area at the floorplan, with tie and tap cells
     - 1,464,351 um\ :sup:`2`
   * - Die
     - 3,311.28 x 1,655.64 um
   * - Core
     - 3,290.88 x 1,640.52 um
   * - Utilization at the floorplan
     - 52.90%

The supply taps sit on the TopMetal2 edge straps. VDD's are at one sixth, one half and five
sixths of the die width, and each VSS tap is 40 um west of a VDD tap, so that the chip's
straps of the two rails never meet. ``scripts/taps.tcl`` reads them from the power-grid
database and writes them as sign-off's power sources. Coordinates are the points on the edge
straps in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - x (um)
     - y (um)
   * - VDD
     - north
     - 551.88, 1,655.64, 2,759.40
     - 1,631.08
   * - VDD
     - south
     - 551.88, 1,655.64, 2,759.40
     - 29.56
   * - VSS
     - north
     - 511.88, 1,615.64, 2,719.40
     - 1,611.08
   * - VSS
     - south
     - 511.88, 1,615.64, 2,719.40
     - 9.56

Each tap is a TopMetal2 pin as wide as the edge strap (15 um) that runs from the strap to the
die edge, where the chip's strap meets it. On each edge one rail's strap lies between the
other rail's strap and the die edge (VDD on the north edge, VSS on the south), so the outer
strap has a 25 um gap at each of the inner rail's taps, and the inner rail's pin passes
through it with 5 um to either side. The metal fill keeps 3 um from every drawn shape and
from the die edge, so it never covers a pin. Up to eco_5 both rails' taps stood at the same
x and were squares on the straps, which no chip strap could reach (integration notes).


Power grid
~~~~~~~~~~

The grid uses Metal1 rails along the rows, Metal5 straps across the macros only (crossing
the macros' Metal4 supply pins), TopMetal1 straps running north to south, and
TopMetal2 straps along the north and south edges. Supply enters from the chip's straps at
six TopMetal2 taps per rail, three on the north edge and three on the south (see RTL freeze
for their places). The SRAMs' VDDARRAY joins VDD.

Static drop must stay within 2% of the supply at 1.25 times full-load power. Drop scales with
current, so the block's limit is 1.6% per rail at full load, measured from the taps with
all eight carriers bursting in every slot. Sign-off measures from points on the edge straps,
so the tap pins between those points and the die edge are not in the figure. Estimated from
their length, TopMetal2's sheet resistance and eco_5's tap currents, they add at most 0.070%
at 1.25 times full load on the north VSS pins (37 um of 15 um metal at 16.9 mA of full load),
0.042% on the south VDD pins and 0.031% on the north VDD pins. The chip's straps up to the die edge are
outside the block's figure, and the chip takes what the block leaves of the 2%. The
integration notes give the block's measured share.


Clocking
--------

``clk`` enters at the south edge of the south-west corner, and a trunk takes it to the root
buffer near the die centre. The root gates sit around the root, each with its enable
register beside it, so that an enable set over AHB reaches its gate within one cycle.

.. list-table:: Root clock gates
   :header-rows: 1
   :widths: 20 40 40

   * - Gated clock
     - Feeds
     - Open while
   * - ``clk_front``
     - ``west_in`` datapath, ``ring_wr``, ``energy_det``, ``timing_est``
     - any carrier is ON or DRAINING
   * - ``clk_chain``
     - the write-bus and chain stages of every ``ring_mem``
     - any carrier is not OFF, and for 8 cycles after the last one is OFF
   * - ``clk_ring[c]``
     - ring c's wrapper registers and macro clock pins
     - from the start of carrier c's enable until it is OFF
   * - ``clk_est``
     - ``est_queue`` and the three estimator stages
     - a request is on its way into the queue, or ``est_busy`` is not 0
   * - ``clk_east``
     - ``delay_rd``
     - any ring is on
   * - ``clk_rec``
     - both ``rec_mem``
     - a record write or a host record read is pending
   * - ``clk_bist``
     - ``mbist``
     - a run is in progress

``clk_ctl``, ``regs``, ``now``, the west port registers with the slot tick, the frame and
bank state, and the synchronizers run on the ungated ``clk``. The chain and write-bus stages
sit in every ring's strip across the die, so ``clk_chain`` keeps the ungated tree out of the
strips while all carriers are off. A carrier reaches OFF only after its last sample has
reached the east port registers, so the 8 cycles after the last OFF are a margin over the
four chain stages. Below the root gates, synthesis turns the enable registers of each group
into gated groups of at least four flops. During a BIST run all gates are forced open.

The tree under each gate is built from ``sg13g2_buf_4`` alone, in clusters of at most eight
registers within 60 um or eight synthesized gates within 200 um, with a buffer every 189 um
along the trunks. A ``buf_4`` drives either load within the slew limit, and its input is a
fifth of a ``buf_16``'s. No clock buffer drives more than eight loads, the kit's fanout
limit. At full load a tree of ``buf_4`` drew about 15.6 mW at the tree stage, where one of
``buf_16`` drew 35.4 mW (clock_tree_1). On route_13's placement the buffer step and the
clusters of gates took 2.2 mW off the full-load estimate at the tree stage (clock_power_3).
The weaker buffers make the arrival later and wider. At the slow corner the ``clk`` registers
are reached between 3.987 and 6.642 ns after the clock pin, 4.925 ns on average (route_9). The
closing stage keeps the registers on port paths within 0.47 ns of that mean.

Every root gate is a latch-based cell behind its enable register, so a term of an enable in
cycle n lets the gate pass the edge at the end of cycle n + 1. ``clk_est`` is opened only by
work for the estimator. Its enable is high while one of these holds:

* ``req_next`` is high. ``timing_est`` raises it in the cycle before its request register
  ``req_valid`` loads.
* ``req_valid`` is high, or the queue's request register holds a request
  (``request_pending``).
* ``est_busy`` is not 0, that is, a queue entry holds a burst that is waiting for its marked
  time, waiting for stage 1 or in one of the stages.
* A BIST run is in progress.

``req_next`` rises two edges before the queue registers the request, which is exactly the
gate's latency, so a request that finds the gate closed is registered on the gate's first
edge and never waits outside it. The table follows one request from the edge that sets
``req_next``.

.. list-table:: A request while ``clk_est`` is closed
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Outside the estimator
     - ``est_queue``
   * - t
     - ``req_next`` rises
     - gate closed
   * - t + 1
     - ``req_valid`` rises, the enable register loads 1
     - gate closed, its latch opens in the low phase
   * - t + 2
     - ``req_valid`` falls
     - first edge of ``clk_est``, the request register loads
   * - t + 3
     -
     - the entry is filled and ``est_busy`` rises, and the request register clears

A filled entry keeps the gate open until its result has left the last stage, and the gate then
passes two more edges. ``rec_out``, which holds the record on its way east, runs on ``clk``.
Nothing else enters the estimator while its gate is closed. Marks wait in their ring's walker
until the queue takes them, window words come back only for commands of stages that are
running, and ``now`` and the UW and ``EST_CFG`` registers are taken in every gated cycle, long
before stage 3 uses them. The request register takes ``req_valid`` on every edge, so window
ends of two carriers in consecutive cycles give two requests on consecutive edges, as with the
gate open. A request is dropped only when its carrier's three entries are held, and a held
entry keeps the gate open, so the drop pulse (one edge after the request) and its clearing (one edge later)
both fall on open edges and ``QUEUE_DROP`` counts each drop once. A reset of ``rst_n`` clears
the estimator asynchronously and closes its gate.

The queue's sweep position is the counter ``sweep`` in ``clk_ctl``. It runs on ``clk`` and
advances in every cycle in which a carrier is not OFF, a BIST run is in progress or
``est_busy`` is not 0, which covers every cycle in which ``clk_est`` is open. The queue
loads its scan position with the counter's next value on every edge of ``clk_est``, so that
the scan logic starts from its own clock. Only the first edge after the gate opens sees a
stale position, and the queue is empty then. While the queue is empty a sweep changes none
of its registers, so the cycle in which a burst is offered to stage 1, and with it every
record's exit cycle and lead, does not depend on how long the gate was closed before.

The macro clock pins are tapped about 1.0 ns earlier than the register tree at the slow
corner. That helps the read path, where clock to DOUT takes 6.6 ns and leaves about 1.3 ns
before capture without the offset, and the write hold, which is up to 1.02 ns on DIN and
0.89 ns on ADDR at the slow corner and 0.40 ns at the fast one. The setup of MEN and WEN, up
to 0.85 ns, still leaves over 6 ns. Hold that remains at either corner is fixed with delay
cells, which the area budget carries.

``hclk`` has a small tree near the AHB pins in the south-west corner, and feeds only
``ahb_if``. The only paths between the clocks are those of the request handshake, whose
request and acknowledge each pass a two-flop synchronizer while the data they carry is
held stable.

In scan shift both clocks run at 20 MHz from their pins, with ``test_mode`` and
``scan_en`` high. The clock gates pass the clock through their test enable, and the reset
synchronizers pass the reset pins through. There are eight chains, seven on ``clk`` and one
on ``hclk``, and no chain ends on the first stage of a synchronizer. The chains are stitched
by location after global placement, with one ordering rule. The registers below the root
gates that also clock macros hang behind the macro lead cell, so they are clocked about 1 ns
after the other registers at the slow corner. They start the ``clk`` chains, and the other
registers follow, so the order crosses between the two branches once, from the late branch
to the early one, where shift hold gains the skew. A crossing the other way costs about
1 ns of hold delay cells in shift, and two such crossings into ring 4 were the last hold
misses of the flow of commit 3806cf0. No lock-up latch is used. In memory BIST,
``clk`` runs at 115 MHz and ``hclk`` at 50 MHz with ``test_mode`` low, and ``mbist`` tests
all macros through their BIST ports.


Power
-----

Full load means all eight carriers bursting in every slot, which the ``workload`` bench run
produces. The idle and two-carrier budgets are ratios of standard-cell power to full load,
measured by the project's scripts on the routed netlist at the slow corner. Each run's
activity is averaged over the cycles in which it is in its load, as the verification chapter
(Activity windows) derives them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Load
     - Budget
     - What still clocks
   * - Full load
     - 100%
     - Every gate, with the shared datapaths active in 97% of the cycles at 3.5 Msym/s
   * - Two carriers
     - 40% at most
     - ``clk_front``, ``clk_chain``, ``clk_east``, two ring gates, ``clk_est`` only while a
       burst is queued or estimated, and the shared datapaths and chain stages only on valid
       words
   * - Idle
     - 15% at most
     - The trunk, the root gates and the ungated registers, with the bus quiet

Idle stays low because each unit, each ring and the chains are gated at the root when their
carriers are disabled, and the write bus and chains load only on valid words. The channelizer
delivers samples of disabled carriers too, so the west port registers load I and Q only for
a carrier that is ON or in its enable sequence. ``carrier_on`` rises two cycles before
``carrier_open``, so every sample that the filter accepts has been loaded. At least 90%
of the flops sit behind a clock gate, a root gate or a synthesized one. Only ``clk_ctl``'s
sequence state, ``now``, the synchronizers and a few handshake flops stay ungated.

In functional mode the capture macros of disabled carriers keep MEN low on both ports, and
the record macros raise MEN only in the cycle of an access. Assertions in the wrappers check
both rules in RTL simulation. The testbench also watches the ten macros' MEN pins through its
own models of the two SRAMs, against its own record of the carrier enables and of the record
stores and host reads, in every run, so the rules are checked on both netlists too (see the
verification chapter). Each macro also sits behind its clock gate.
