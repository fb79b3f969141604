RTL fix 7: a run that meets its replay no longer costs a whole window read
=========================================================================

When a carrier sends a run of samples in consecutive cycles while its ring replays a run of
the same carrier from 3,840 cycles before, the writes hold port A and the replay holds port B
in every cycle, and neither window reader of that ring gets a word. On 9992ff8 a stage that
went 16 cycles without a word then gave the burst back and let the rest of the window pass as
empty steps, stage 1 as a flush frame and stage 3 as a void window. Each give-back took the
stage for 82 to 89 cycles and produced nothing, and the burst's later read came on top.

The give-back segment of ``low_rate`` (verification chapter, Give-backs one after another)
builds that case behind eight simultaneous windows at 2.807 Msym/s: seven carriers' later runs
meet the replay of their earlier runs one after another, each just as stage 3 starts the
carrier's burst. On 9992ff8 stage 3 gives five bursts back, reads them again after carrier 7,
and the records of carriers 5 and 6 leave 34 and 104 cycles after their deadlines. The layouts
at 2.82 and 2.83 Msym/s, with the runs moved by 2 and 4 cycles and spaced 89 and 88 cycles,
leave two records and one record late on 9992ff8.

Commit d226da5 changes ``est_fetch``, ``est_fft``, ``est_fft_stage``, ``est_derot``, ``est_uw``
and ``est_top``. No port of the block and no clock changes.


The mend
--------

Before the window's 32nd word nothing downstream has used the words. The FFT's first stage
has only stored them, while it returns the differences of the previous frame, and stage 3 has
no half sum complete. So a give-back there now takes the words back and frees the stage 16
cycles later. From the 32nd word on the words have gone into the butterflies and the first half
sum, and taking them back would mean a rewind of every FFT stage and of the phase unit. There
the stage now keeps the burst and waits for the run to end.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``est_fetch``
     - A give-back before word 32 pulses ``rewind`` and returns to idle. From word 32 on the
       burst is given back only after 64 cycles without a word, with the flush frame as before.
   * - ``est_fft``, ``est_fft_stage``
     - ``rewind`` sets the input position back to 0. The first stage's delay line is a store
       addressed by position, and an offset (the words taken back, up to 32) lets the previous
       frame's unread differences leave first while the restarted frame refills the cells
       behind them. Steps past the last difference give no output, so the later stages see the
       same valid words as without the words taken back.
   * - ``est_derot``
     - A give-back before word 32 pulses ``discard``, clears the power count and returns to
       idle. From word 32 on the burst is parked only after 64 cycles without a word, with the
       void window as before.
   * - ``est_uw``
     - ``restart`` clears the load and row counts. The next window's 64 loads push the dropped
       symbols out of the rows.
   * - ``est_top``
     - The two new signals.

The rewind and the discard rely on the 16 cycles without a word. The last word leaves the angle
and unit pipelines 7 cycles after it came, and the correlator's queue holds a symbol at most 8
cycles more with four lanes, so every word of the window is in the FFT or in the rows when the
give-back comes. ``est_fft`` and ``est_uw`` assert that no word arrives in that cycle.

Our first version kept the flush from word 32 on. It passed every other run, but on the
2.807 Msym/s layout the first give-back (carrier 2, at word 0) now freed stage 3 about 40 cycles
earlier, so its next four starts met their carriers' runs at words 33 to 36. Each of those still
cost a whole read, and carriers 5 and 6 left 3 and 73 cycles after their deadlines. The wait in
the second half is what lets those reads finish when the run ends, without the read again.


Stage 3 on the segment
----------------------

A scratch copy of d226da5 that prints stage 3's starts, give-backs and last words (outside the
repository) gives for the 2.807 Msym/s layout, in bench cycles (vector cycle plus 29)::

   178472 derot start c2
   178490 derot give_back c2 count 0
   178521 derot start c3
   178643 derot last_word c3 void 0
   178644 derot start c4
   178666 derot give_back c4 count 0
   178682 derot start c5
   178806 derot last_word c5 void 0
   178807 derot start c6
   178847 derot give_back c6 count 16
   178863 derot start c7
   178934 derot last_word c7 void 0
   178935 derot restart c2 parked 01010100
   179008 derot restart c4 parked 01010000
   179083 derot restart c6 parked 01000000
   179155 derot last_word c6 void 0

Stage 3 gives three bursts back before word 32 (31 to 56 cycles each, with the 16 after the
give-back) and waits out the runs of carriers 3 and 5, whose reads take 122 and 124 cycles.
On 9992ff8 the five attempts took 49, 88, 90, 89 and 88 cycles.

Exits and leads in cycles from T (the cycle of carrier 0's last window sample), from the bench
runs of the give-back segments on each RTL (a lead under 64 is late):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - RTL, layout
     - c0
     - c1
     - c2
     - c3
     - c4
     - c5
     - c6
     - c7
   * - 9992ff8, 2.807
     - 335 / 893
     - 409 / 822
     - 992 / 242
     - 1,064 / 173
     - 1,139 / 101
     - 1,213 / late
     - 1,286 / late
     - 919 / 332
   * - d226da5, 2.807
     - 335 / 893
     - 409 / 822
     - 945 / 289
     - 581 / 656
     - 1,020 / 220
     - 744 / 499
     - 1,093 / 153
     - 872 / 379
   * - 9992ff8, 2.82
     - 335 / 905
     - 409 / 834
     - 990 / 256
     - 1,062 / 187
     - 1,137 / 115
     - 1,211 / late
     - 1,284 / late
     - 917 / 346
   * - d226da5, 2.82
     - 335 / 905
     - 409 / 834
     - 943 / 303
     - 581 / 668
     - 1,018 / 234
     - 742 / 513
     - 1,091 / 167
     - 870 / 393
   * - 9992ff8, 2.83
     - 335 / 914
     - 409 / 843
     - 959 / 296
     - 1,031 / 227
     - 1,106 / 155
     - 1,180 / 84
     - 1,253 / late
     - 886 / 385
   * - d226da5, 2.83
     - 335 / 914
     - 409 / 843
     - 937 / 318
     - 579 / 679
     - 1,012 / 249
     - 738 / 526
     - 1,085 / 182
     - 864 / 407

``QUEUE_DROP`` reads 0 on both RTLs.


What the wait costs
-------------------

A give-back before word 32 costs the words read so far and about 32 cycles, at most about 73. A
run from word 32 on lengthens the read by up to 64 cycles, to at most about 147, and a longer
one ends in a give-back after an attempt of at most about 165 cycles. Every stage visit
therefore stays within the requirements' 180 cycles per burst, but above the 105 that each
visit had on 9992ff8. The Record deadline section counted 26 visits of at most 105 cycles ahead
of a burst to show that three entries per carrier hold every request. With 165 that sum no
longer fits in 3,826 cycles, so the bound now covers only streams in which no run shuts a ring
while a stage reads from it (stay at most 3,440 cycles). On 9992ff8 it covered such streams too,
for bursts that no stage gave back or parked. This is a loss in what the documents show, not a
dropped request seen in any run, and it is on the README's open list.

With the budgets, a parked burst among eight simultaneous ones now costs its attempt of up to
73 cycles and a stage 3 read of 100 at the end, so the lead is shown from 2.90 Msym/s for one
parked burst, 3.11 for two and 3.36 for three. The three give-back layouts, with three parked
bursts and two waits each at 2.807 to 2.83 Msym/s, keep at least 89 cycles inside their
deadlines. The lead at the low end of the range with several runs rests on such measured
streams.


Checks
------

``signoff run signoff/sukkur_bde.toml --only design,bench`` on d226da5 with the vectors of
2fb7f0b passed (design 14 of 14, bench 16 of 16, figures unchanged: burst 79, lead 940,
delay 3,840, latency 2,402 cycles). The same RTL with the vectors of 13cbdea passed as well.
``--only coverage,mutants`` on d226da5 with the vectors of 13cbdea (run so4, outside the
repository), and ``--only lock,design,bench,coverage,mutants`` on 20d837c, whose ``low_rate``
adds the retake segment (verification chapter, Give-backs late in a window and rewinds in a row;
run so5, all five passed):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - figure
     - 9992ff8 (rtl_fix_6)
     - d226da5, so4
     - 20d837c, so5
   * - coverage, lines
     - 98.976%
     - 98.984%
     - 98.984%
   * - coverage, branches
     - 97.962%
     - 97.631%
     - 97.990%
   * - mutants, all modules
     - 27 of 30, survivors 2, 15, 17
     - the same
     - the same
   * - mutants, control
     - 17 of 20 (1 set aside), survivors 90, 103, 110
     - the same
     - the same

On d226da5 with the earlier vectors the bench did not reach stage 3's wait running out and its
void window (``est_derot`` lines 175, 188, 227 and 228) or the offset held at 32 after two
rewinds in a row (``est_fft_stage`` line 64). The retake segment reaches all five, and with it
nothing of ``est_derot`` or ``est_fetch`` is left uncovered. A scratch copy with the void flag
stuck at 0 fails ``low_rate`` on that segment (the record's fields differ from the model's);
no other fault of the new paths was tried. No mutant of the draw falls in the new lines.

``make synth`` of d226da5 (route_16's synthesis) gives 185,407 synthesized cells, 88,994 of
them logic cells, with 16,666 flip-flops and 810 clock gates, against 182,467, 87,753, 16,656
and 775 for 9992ff8 (route_15), and 59.70% at the floorplan against 59.46%. The first stage's
addressed store adds a 32-way read multiplexer of 14 bits and a write enable for each of its
32 cells, which accounts for most of the 35 new clock gates (not traced cell by cell).

Not run on d226da5: gate-level simulation, equivalence, and everything after synthesis. The
layout of this RTL is route_16.
