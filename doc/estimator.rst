Estimator
=========

The estimator turns the first 64 symbols of a burst into the record's offset, carrier
phase, UW position and score. It keeps a queue of three entries per carrier (``est_queue``) and runs
three stages on three bursts at once. Stage 1 (``est_fetch``) reads the window on port A (on
port B in cycles where writes hold port A) and
feeds the fourth power of each symbol into a 64-point FFT. Stage 2 (``est_fft``) finds the
FFT peak and interpolates a coarse offset. Stage 3 (``est_derot`` with ``est_uw``) reads the
window again on port B (on port A in cycles where the replay holds port B), derotates it by
the coarse offset, averages the fourth power over
each half of the window and searches the unique word. The phase unit (``est_cordic``) then
corrects the offset from the two half averages, forms the carrier phase and hands the
result to ``rec_out``. ``model/estimator.py`` computes the same fields bit for bit, and this
chapter gives its arithmetic.

All right shifts of signed values round towards minus infinity, and "round(x / 2^n)" means
(x + 2^(n-1)) >> n. Angles are binary fractions of a turn: a value v in "units of 2π/N" is
the angle 2πv/N, taken modulo N.


Interface
---------

``est_top`` runs on the estimator's clock and has one parameter, ``UW_LANES`` (4 to 16,
default 8).

.. list-table:: Ports of ``est_top``
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Use
   * - ``clk``, ``rst_n``
     - in
     - Clock and asynchronous active-low reset
   * - ``now[15:0]``
     - in
     - Free-running time, for the age of each burst
   * - ``req_valid``, ``req_carrier[2:0]``, ``req_start_addr[8:0]``, ``req_phase[1:0]``,
       ``req_power[11:0]``
     - in
     - Burst request from ``timing_est``, one cycle per request
   * - ``marked_valid[7:0]``, ``marked_time[127:0]``, ``marked_addr[71:0]``,
       ``marked_unknown[7:0]``
     - in
     - Head of each ring's list of marked samples, ring c on bits [16c+15:16c],
       [9c+8:9c] and [c]
   * - ``marked_take[7:0]``
     - out
     - One-cycle pop of ring c's head mark
   * - ``uw_word[63:0]``, ``uw_shift[3:0]``
     - in
     - UW_HI and UW_LO, and EST_CFG[3:0]
   * - ``ea_valid``, ``ea_carrier[2:0]``, ``ea_addr[8:0]``
     - out
     - Port A window command, one cycle
   * - ``ea_abort``
     - out
     - Stops the port A window reader of ring ``ea_carrier``, one cycle
   * - ``ca_north_*``, ``ca_south_*`` (``valid``, ``i[11:0]``, ``q[11:0]``, ``stale``)
     - in
     - Port A return chains
   * - ``eb_valid``, ``eb_carrier[2:0]``, ``eb_addr[8:0]``
     - out
     - Port B window command, one cycle
   * - ``eb_abort``
     - out
     - Stops the port B window reader of ring ``eb_carrier``, one cycle
   * - ``cb_north_*``, ``cb_south_*``
     - in
     - Port B return chains, as for port A
   * - ``res_valid``, ``res_carrier[2:0]``, ``res_time[15:0]``, ``res_late``,
       ``res_power[11:0]``, ``res_offset[9:0]``, ``res_tphase[1:0]``, ``res_cphase[7:0]``,
       ``res_uwpos[4:0]``, ``res_score[10:0]``
     - out
     - Result for ``rec_out``, fields valid in the cycle of ``res_valid``
   * - ``est_busy[7:0]``
     - out
     - Carrier c has a burst anywhere in the estimator
   * - ``queue_drop_pulse``
     - out
     - A request was dropped

A window command asks the ring of ``ea_carrier`` for the 64 words at ``ea_addr + 4k``
(k = 0..63, modulo 480) in order. The words may come back on either chain at any rate, one
per cycle at most, and ``stale`` on the first word says that a newer sample had overwritten
it. Stage 1 sends the next command only after the 64th word of the last one
has arrived, and so does stage 3. The command address is the marked address plus the timing
phase, modulo 480.

``marked_take[c]`` is registered, and the queue ignores ring c's marks for the two cycles
after a take. The ring must therefore show its next mark, or drop ``marked_valid[c]``, within
two cycles of seeing the take.

``res_time``, ``res_power``, ``res_tphase`` and ``res_late`` come combinationally from the
oldest queue entry of ``res_carrier``, which is freed at the end of the ``res_valid`` cycle.
``est_busy`` covers the estimator only, and the top level adds the bursts that ``rec_out``
still holds.


Burst table
-----------

Each carrier has a queue of three entries, each holding the marked address, timing phase,
slot power, marked time and a sticky late bit. A request joins its carrier's queue if an
entry is free (or is freed in the same cycle), and is otherwise dropped with
``queue_drop_pulse``. An entry stays until the burst's result leaves, so the stages pass
only the carrier and the window address along. A carrier's bursts go through every stage in
the order of its requests, so the queue tracks each carrier with four counts from its oldest
entry: entries held, entries with a time, entries taken by stage 1 and entries taken by
stage 3. A fifth count holds the bursts that stage 3 has parked, which are the entries right
after those it has taken, and each entry has room for a parked burst's coarse offset. A result
frees the oldest entry of its carrier.

The oldest entry without a time takes the head mark of its ring. If the mark's address equals
the entry's marked address, the mark's time becomes the entry's time and ``marked_unknown``
sets the late bit. The ring reports a time as unknown only where the record would leave with a
lead below 64 anyway (specification, Lag walker and the marked time). A mark with another
address belongs to a dropped request or an abandoned window and is discarded. Marks that
arrive before their request wait in the ring.

A scan visits one carrier per cycle (carrier 0 to 7). Its position follows ``sweep`` in
``clk_ctl``, which keeps counting on ``clk`` while the estimator's gate is closed (see the
Clocking section of the specification). For each timed entry of that carrier it sets the late
bit when ``now`` minus the marked time exceeds 3,776, so a burst never loses its lateness when
the 16-bit time wraps. At the end of each sweep the scan offers stage 1 the timed entry not
yet started with the oldest marked time, compared as the sign of the 16-bit difference, and
the lowest carrier on a tie. An entry that stage 1 gave back comes after every entry that it
did not, whatever its time. Only a carrier's first entry not yet started takes part, and
none of a carrier whose ``ring_running`` is high in its scan cycle (in four or more of the
eight cycles before, writes held its port A while the replay held port B), because both
window readers would wait while that lasts. The offered burst is held back while its
carrier's ``ring_running`` is high, a cycle late after each sweep. When
stage 1 takes the entry that leads a sweep, that sweep offers nothing unless a later position
holds an older one, since the carrier's next entry was not compared. Stage 1 sets the late
bit of the entry it took last for that carrier when the first word of its window is stale,
and stage 3 that of the entry whose window it read last (``derot_start`` counts the reads
that it starts, and a give-back takes one off). A give-back by stage 1 takes one off the
entries taken by stage 1 and marks the carrier's next entry as given back until stage 1 takes
it again.


Stage 1: fourth power
---------------------

Stage 1 takes the offered burst when the FFT has room for it (see stage 2), sends the port
A command and turns each returning word (I, Q) into a unit vector at four times its angle.
When no word has come for 16 cycles while the burst's ring is running and fewer than 32 words
are in, stage 1 gives the burst back. It sends ``ea_abort``, which stops the ring's reader,
tells the queue, and rewinds the FFT to the start of the frame (see stage 2). From the 32nd
word on the FFT has passed the words on, so stage 1 waits up to 64 cycles for a word before
it gives the burst back, and it then finishes the frame with empty steps at one per cycle,
tagged as a flush. Its next command waits 16 cycles from the give-back, longer than any
return path. The 16 cycles also cover the 7 cycles in which the last word still passes the
angle and unit pipelines, so a rewind finds every word of the frame in the FFT.

The angle comes from a folded CORDIC. With a = max(abs(I), abs(Q)) >> 1 and
b = min(abs(I), abs(Q)) >> 1, seven steps i = 1..7 run on x = a, y = b:

.. code-block:: text

   if y >= 0:  x, y = x + (y >> i), y - (x >> i);  d_i = +1
   else:       x, y = x - (y >> i), y + (x >> i);  d_i = -1

Only the directions are kept, and the octant angle is α = Σ d_i A_i in units of 2π/16384, with
the step angles A_i = round(atan(2^-i) · 16384/2π):

.. list-table::
   :header-rows: 1

   * - i
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A_i
     - 1209
     - 639
     - 324
     - 163
     - 81
     - 41
     - 20

Since b >= 0, the first step always has d_1 = +1, so the pipeline stores only d_2 to d_7.
Five of the seven step angles are odd, so α is always odd and its bit 0 is not stored.
The seventh step only gives d_7, from the sign of y after step 6. Folding reflects the angle,
which changes the fourth power only in sign. The fourth power's angle in units of 2π/4096 is
therefore t = +α when the signs of I and Q are equal and abs(Q) <= abs(I), or when they
differ and abs(Q) > abs(I), and t = -α otherwise (all modulo 4096). A component of 0
counts as positive. The unit vector is taken
at index n = ((t + 8) >> 4) mod 256 from the quarter-wave table Q(m) = round(63 cos(2π m/256)),
m = 0..64:

.. list-table:: Quarter-wave lookup, p = n mod 64
   :header-rows: 1

   * - n / 64
     - Real
     - Imaginary
   * - 0
     - Q(p)
     - Q(64 - p)
   * - 1
     - -Q(64 - p)
     - Q(p)
   * - 2
     - -Q(p)
     - -Q(64 - p)
   * - 3
     - Q(64 - p)
     - -Q(p)

The fourth power of a QPSK symbol of phase θ is at 4θ + π, so the tone of a carrier offset
F (units of Rs/2048) turns by 4F/2048 of a turn per symbol, which is bin F/8 of the 64-point
FFT. The fourth power is normalised to unit magnitude, so bursts of any level weigh their
symbols alike.

The FFT advances only on valid inputs and needs frames of exactly 64 steps. When stage 1
finds no burst to start while the FFT still holds an unfinished burst, it sends a flush
frame of 64 steps in consecutive cycles instead, and a burst offered meanwhile waits for
the flush to end. Each frame is tagged with its burst, or as a flush, when its last word
arrives.


Stage 2: FFT and peak
---------------------

The FFT is a radix-2³ decimation-in-frequency FFT in six single-path delay feedback stages
on 7-bit components, with delays of 32, 16, 8, 4, 2 and 1 words. Stage s (span D = 64 >> s)
replaces each pair of frame positions p and p + D (p & D = 0) by

.. code-block:: text

   v[p]     = (v[p] + v[p + D]) >> 1
   v[p + D] = (v[p] - v[p + D]) >> 1

on both components, and then multiplies position q by a twiddle:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - After stage
     - Positions
     - Twiddle
   * - 1
     - q & 32
     - W8^((q >> 3) & 3)
   * - 2
     - q & 16 and q & 8
     - -j
   * - 3
     - all
     - W64^m, m = (q & 7) · rev3((q >> 3) & 7)
   * - 4
     - q & 4
     - W8^(q & 3)
   * - 5
     - q & 2 and q & 1
     - -j

W8^1 multiplies (re, im) by (re + im, im - re) · 11/16, W8^3 by (im - re, -re - im) · 11/16,
each component as (v · 11) >> 4, and W8^2 = -j gives (im, -re). W64^m = C(m) - j S(m) with
C and S the quarter-wave values round(32 cos(2π i/64)), i = 0..16, folded as in stage 1 with
16 entries per quadrant, and the product is ((re C + im S) >> 5, (im C - re S) >> 5). Every
twiddle output saturates to -64..63. Output position q holds bin rev6(q), about 1/64 of the
DFT, so the even bins leave before the odd ones.

A frame's outputs leave while the next frame enters, the last one at the next frame's 63rd
input, so a burst's result needs the following burst or a flush. After reset the pipeline
holds one empty frame, whose tag is pre-loaded as a flush.

The first stage only stores the first 32 words of a frame, while it returns the differences of
the previous frame, so a frame can be taken back before its 32nd word. Its delay line is
therefore a store addressed by the frame position instead of a shift register. A rewind by
stage 1 sets the input position back to 0 and adds the number of words taken back to an
offset, so that the previous frame's differences that are still unread leave from the store
at the position plus the offset while the restarted frame refills the cells behind them. The
steps in which the offset runs past the last difference give no output, and the offset clears
with the frame's 33rd word. The later stages therefore see the same sequence of valid words as
if the words taken back had never come.

Each bin's magnitude is M = max(h, h - (h >> 3) + (l >> 1)) with h and l the larger and
smaller of abs(re) and abs(im), within 3% of the true magnitude. The peak k is the bin of the
largest M, the lowest bin on a tie. With L = M(k - 1) and R = M(k + 1), modulo 64:

.. code-block:: text

   if R >= L:  side = +1, near = R   else:  side = -1, near = L
   step = number of t in {1, 3, 5, 7} with 16 · near > t · (M(k) + near)
   coarse F = (8k + side · step + 256) mod 512 - 256

This is round(8 · near/(M(k) + near)), the magnitude ratio that fits a rectangular window
exactly. In hardware the even magnitudes are kept in a 32-entry store, the odd neighbours of
the best even bin are caught as they pass, and the best odd bin reads its even neighbours
from the store after the frame. The store is written two cycles late so that the next frame
cannot overwrite them first.

Results wait for stage 3 in a two-entry queue. Stage 1 may start a frame, burst or flush,
only while at most two bursts are between the end of their frame and their take by stage 3,
so the result of the frame in flight always finds a free entry. A burst counts from the cycle
of its tag push, one cycle after its last step, which is also the first cycle in which stage
1 is idle and can start the next frame. A take in that cycle does not count until the cycle
after. For example, with one result waiting, a second burst still in the FFT and a third
burst's tag being pushed, stage 1 waits for the next take before it starts the flush frame
that pushes the third burst out.


Stage 3: derotation, fourth-power average and correlator input
--------------------------------------------------------------

Stage 3 takes the oldest stage 2 result and sends the port B command as soon as the last
word of its previous window has arrived. When no word has come for 16 cycles while the ring
is running and fewer than 32 words are in, stage 3 gives the burst back with ``eb_abort``. No
half sum is complete then, so stage 3 only sets its power count and the correlator's load
count back to 0, and the next window's 64 loads push the dropped symbols out of the
correlator rows. From the 32nd word on the first half sum may already be with the phase unit,
so stage 3 waits up to 64 cycles for a word before it gives the burst back. The rest of the
window then passes as empty words at one per cycle, so every unit downstream ends the window
as usual, and the result, marked void, is dropped before ``rec_out``. The burst is parked, and the queue
writes its coarse offset into the burst's entry. A result whose ring is running when it comes
up, or whose carrier has a burst parked, is parked without a read. A carrier's parked bursts
are the entries that follow those stage 3 has taken, so the queue counts them per carrier
(a given-back burst becomes the first of them, a result parked without a read the last) and
offers stage 3 the first one with its window address and coarse offset. When stage 3 is free
it starts the stage 2 result unless its ring runs or a burst of its carrier is parked. Only
when it cannot does it restart a parked burst whose ring does not run, taking the carriers in
turn from the one after the carrier it restarted last, and a result that cannot start while
no parked burst can start is parked. Stage 3 therefore never waits while stage 2 offers a
result. Its next command waits 16 cycles from a give-back, as in stage 1.

Each word passes the same angle pipeline as in stage 1, which also returns the symbol's own
angle in units of 2π/4096: u = α >> 2, then
u = 1024 - u if abs(Q) > abs(I), u = 2048 - u if I < 0, u = -u if Q < 0, modulo 4096.
Every user rounds t to 2π/256 and takes the sector of u, so the pipeline delivers t without
its three low bits and u without its lowest bit. Because α is odd, -α equals the complement
of α in every bit above bit 0, so t needs no adder.

Word k (0..63) is derotated by the phase φ_k = (F k) mod 2048, in units of 2π/2048, with F the
coarse offset:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Result
     - Arithmetic
   * - Fourth power
     - Unit vector (stage 1 table) at index ((t - 8 φ_k + 8) >> 4) mod 256
   * - Early half sum E
     - Sum of the fourth powers of words 0..31, 12-bit components
   * - Late half sum D
     - Sum of the fourth powers of words 32..63
   * - Correlator symbol
     - (0, 0) when max(abs(I), abs(Q)) < 2^uw_shift, else the point of sector
       s = ((u - 2 φ_k + 256) >> 9) mod 8 in the table below

.. list-table:: Correlator symbol per sector
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (I, Q)
     - (1, 0)
     - (1, 1)
     - (0, 1)
     - (-1, 1)
     - (-1, 0)
     - (-1, -1)
     - (0, -1)
     - (1, -1)

The correlator stores each symbol as a = I + Q and b = I - Q (3 bits each). With uw_shift at
its reset value of 6, symbols whose larger component is below 64 are left out, which keeps
noise before the burst out of the correlation.


UW search
---------

UW symbol m (0..31) has signs s_I = 1 - 2 uw_word[2m] and s_Q = 1 - 2 uw_word[2m+1]. For
position p (0..31) the correlation of the correlator symbols c_k = I + jQ is

.. code-block:: text

   C(p) = Σ_m c_(p+m) · conj(s_I + j s_Q)
   score(p) = h + (l >> 1),  h, l = larger and smaller of |Re C|, |Im C|

The result is the position with the highest score, the lowest position on a tie, with its
score (0..96) and C (-64..64 per component). With a and b, the real term of symbol m is
s_I a when s_I = s_Q and s_I b otherwise, and the imaginary term is -s_I b when s_I = s_Q and
s_I a otherwise. Each tree input is therefore a select and a one's complement. The sign bit
is inverted as well, so every input is an unsigned value offset by 4, and the trees need no
sign extension. The count of complemented inputs minus 32 · 4 is added after the tree, and it
is the same for every lane. Only the count (0..32) is registered, and each lane subtracts
the 128 itself.

The 64 symbols are kept in ``UW_LANES`` rows, symbol k in row k mod ``UW_LANES``. One shift
of every row moves the window by ``UW_LANES`` positions, so lane l reads fixed taps l..l+31
and sees position c · ``UW_LANES`` + l in search cycle c. The search takes
ceil(32/``UW_LANES``) cycles after the 64th symbol. Each lane's tree has two register levels
(four groups of eight, then the total), a third register holds the score, and each lane keeps
its best position. A pairwise tournament over ceil(log2 ``UW_LANES``) cycles then leaves the
best in lane 0. The low bits of c · ``UW_LANES`` + l below the lowest set bit of ``UW_LANES``
are those of l (the two low bits at 4 lanes), so each lane stores only the bits above them.
A lane that never meets a partner in the tournament (every odd lane, and the last lane when
``UW_LANES`` is odd) keeps only its own positions and stores its kept position the same way.
When ``UW_LANES`` does not divide 64, the rows that receive one symbol fewer shift once more
with the last symbol, so every row lines up.
Symbols of the next window that arrive during a search wait in a queue of
ceil(32/``UW_LANES``) entries, so the search does not hold up the next window.


Phase unit
----------

One vectoring CORDIC measures three angles in turn: E · 2, D · 2 and C · 64 (components of
15 bits). Each run first rotates by a half turn when x < 0 (negating x and y, z = 2048) and
then takes ten steps i = 0..9 of the form used in stage 1, adding B_i to z when y >= 0 and
subtracting it otherwise, in units of 2π/4096:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - B_i
     - 512
     - 302
     - 160
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The run on E starts as soon as stage 3 has completed it, the run on D follows, and the run on
C waits for the search. With the three angles a_E, a_D and a_C (modulo 4096):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Value
     - Arithmetic
   * - drift
     - a_D - a_E as a signed 12-bit value (-2048..2047)
   * - correction
     - (drift + 128) >> 8, whole offset units (-8..8)
   * - mean
     - (a_E + (drift >> 1)) mod 4096
   * - fine
     - ((((mean - 2048) mod 4096) + 32) >> 6) mod 64
   * - UW angle
     - ((a_C + 8) >> 4) mod 256
   * - quadrant
     - (((UW angle - fine + 32) mod 256) >> 6)
   * - centre
     - (F · 63 + 8) >> 4, with F the coarse offset
   * - carrier phase
     - (fine + 64 · quadrant + centre) mod 256
   * - offset
     - (F + correction + 256) mod 512 - 256

The two halves are 32 symbols apart, so a residual offset of r units turns the fourth power
by 2π r/16 between them, 256 r units of a_D - a_E. The correction therefore brings the offset
to the nearest whole unit, even where the peak interpolation was a few units off. The mean
angle is the fourth power's angle at the window's centre, 4θ + π, so ``fine`` is the carrier
phase modulo a quarter turn, and the UW correlation, whose angle is θ itself, picks the
quarter. The derotation started at word 0, so ``centre`` adds back F · 31.5/8 units. The
carrier phase is thus the phase of the received signal at the middle of the window (between
words 31 and 32), in units of 2π/256, and it does not depend on the F used for the
derotation.


Timing
------

Each stage takes its next burst as soon as its last window is in, so the occupancy is the
time a window read takes. With R the cycles from a command to its first word and S the
cycles in which the port was busy with other accesses, a window read occupies stage 1 or
stage 3 for R + 67 + S cycles. The FFT's second half and the search overlap the next window
and add nothing.

At 3.5 Msym/s port A loses about 12% of its cycles to its carrier's writes, and stage 1 then
reads on port B unless the replay has it, since the window reads go ahead of the lag walker on
both ports. Port B loses about 12% to the replay, and stage 3 then reads on port A unless
writes or stage 1 have it. So each stage loses at most about 9 stall cycles in 64 reads, and
with R = 8 stage 1 and stage 3 take about 84 cycles per burst each.

.. list-table:: Latency from the stage 1 command, R = 8
   :header-rows: 1
   :widths: 48 18 34

   * - Step
     - Cycles
     - Note
   * - Window read on port A
     - R + 67 + S_A
     - stage 1
   * - Next burst's read, or a flush, pushes the burst out of the FFT
     - R + 67 + S_A, or 67
     - the flush runs at one step per cycle
   * - Angle and FFT pipelines, peak, interpolation, stage 3 command
     - 25, or 27
     - 27 when the peak bin is odd
   * - Window read on port B
     - R + 64 + S_B
     - stage 3
   * - Last fourth power, runs on D and C, phase
     - about 35
     - the run on C waits for the search

This gives 282 cycles with R = 8 and no stalls, about 310 with the stall rates above and
back-to-back bursts, and less for a single burst, whose flush takes 64 cycles. The
requirement allows 180 cycles of occupancy and 360 of latency.

``UW_LANES`` sets the search time, ceil(32/``UW_LANES``) cycles, and the tournament of
ceil(log2 ``UW_LANES``) cycles. Both come after the last symbol of a window, while the next
window is already being read, so they add to the latency (3 cycles more at 4 lanes than at
8) but not to the occupancy.


Accuracy
--------

The half sums assume that the burst fills most of the window. The marked first sample lies
8 symbols before the detection, so a burst normally begins within the first dozen symbols.
For such bursts the model, on pulse-shaped QPSK sampled at the chosen phase, gives at 20 dB
an offset within one unit of the true value in 98% of bursts (0.44 units rms), the right UW
position and quadrant in every burst, and a carrier phase within 0.8 units rms. A burst that
begins after symbol 20 leaves the early half mostly noise, and its offset can then be
several units off, while its UW position and quadrant stay right.
