Bench: a backward read that loses the word after the marked sample
===================================================================

After the marks segment (run record "Bench: held marks, marks in the decode cycle and unknown
times") one branch of ``ring_walker`` was still reached by no bench run: a backward read that
still has words to read when a sample write replaces the word after the marked sample
(``back_room`` 0), which clears ``back_known``. Legal traffic reaches it. The generator's
lateness rule kept it out, because the burst's window ends in the band in which the model does
not predict whether a record is late. We added a rule for records whose carrier holds port A
with its own writes until the deadline, and a new last segment of ``corners``, the overwrite
segment, now takes the branch. The RTL is unchanged. Its record is late by the age of its
marked sample alone, so the bench cannot see what the branch does.


What legal traffic can reach
----------------------------

The backward read takes the words from the last walked sample down to the one after the marked
sample, at most 32 of them, because the mark comes 32 samples after the marked sample and the
walk has passed it. The word after the marked sample is replaced by the 481st sample after the
marked one. Under the port rule (at most 480 samples of a carrier in any 3,840 cycles) that
sample arrives at least 3,840 cycles after the first sample after the marked one.

The read takes a port as follows (``back_turn`` in ``ring_walker``, port arbitration in
``ring_mem``):

* Once it has seen 64 writes (``back_late``), port A in every cycle without a sample write or
  a pending extension write of its carrier, and port B in any other cycle that the replay and
  stage 3 leave free.
* Before that, only in cycles in which the walk asks for no port, on port B in a cycle with a
  write, or on port A after 8 quiet cycles.

The read therefore starves only while its carrier writes in almost every cycle and port B is
held as well. The replay holds port B for one read per launch, up to four entries ahead of its
launches and once more per extension entry, so for samples that arrived about 3,832 cycles
earlier. The reading in the previous record holds in substance: a run in consecutive cycles
that starts as the mark arrives, written while port B replays a like run a pass-through
earlier. The marked sample and the 31 after it must end the first run, though, and not lie
between the runs, or the 481st sample after the marked one comes less than 3,840 cycles after
the first one after it. The detecting sample is held back to just before the second run, so the
mark arrives as that run starts.

The generator had a second rule in the way. It expects a record on time only when the window's
last sample comes at most 2,702 cycles after the marked sample (the exit budget of 1,074 cycles
before the deadline), and late only from 4,076 cycles (the deadline plus a margin of 300).
With that rule alone no layout reaches the branch:

* On time: the window's last sample by 2,702 cycles puts the detection by 2,479 cycles, and
  the mark comes 5 cycles later, so from the mark to the 481st sample at least 1,357 cycles
  pass with only 449 writes. Of the 908 cycles or more without a write, the read gets a port
  in all but at most 7 per write before its 64th write (455), one per walk read or prefetch in
  quiet cycles (97 and 32) and one per extension write (32), 616 in all, so it gets at least
  292 cycles for its 32 words.
* Late: the window's last sample after 4,076 cycles puts the 481st sample after 4,302 cycles.
  The writes from the 64th after the mark (the 97th after the marked sample) to that sample
  number 385, and the read has at most 63 other cycles among them, so that stretch starts after
  3,853 cycles and needs port B held in at least 354 of its write cycles. The replay reads then
  serve samples that arrived after 21 cycles and before the 97th after the marked one, at most
  96 of them, four read ahead and their extension entries, 132 reads at most. Stage 3 reads
  no other window then, since this burst's stage 1 needs port A and the carrier's earlier
  records have left within 1,074 cycles of windows that ended before the marked sample.

In the segment below the window spans 3,627 cycles. Its record is surely late, since the
carrier writes in every cycle from the window's last sample to past the deadline and stage 1
reads the window on port A only in cycles without such a write. ``predicted_late`` now also
expects a record late when its carrier sends in every cycle from the window's last sample to
the deadline (``port_held`` in ``model/gen_cases.py``). Every other run still meets the older
rule, so no other vector file changed.


The segment
-----------

``overwrite_segment`` builds the traffic on a case of its own with seed 111 and joins it to the
tracks of ``corners`` after the marks segment. It starts at vector cycle 208,896, the first
multiple of 4,096 at least 8,500 cycles after the marks segment's last sample and after its
records have surely left. Only carrier 1 sends, and all eight carriers stay enabled, so ``now``
runs on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Vector cycles
     - Carrier 1
   * - 209,216 to 209,694
     - 479 samples in consecutive cycles, noise and a 12-symbol burst. The first is an anchor,
       and the marked sample (209,663) is the 448th.
   * - 213,064
     - The detecting sample, after a silence of 3,370 cycles, so it has a delta extension
   * - 213,068 to 213,523
     - 456 samples in consecutive cycles, 3,852 cycles after the first run. The 449th (213,516)
       replaces the word after the marked sample.

Any 3,840 cycles hold at most 479 samples of the carrier. The second run comes 12 cycles later
than the port rule alone would allow, because the model's overrun prediction counts 3,856
cycles less the four words read ahead (484 samples here, the most it takes). The replay of the
first run then holds port B through the second run. The window ends at 213,290,
the deadline is 213,439, and the second run goes on to 213,523, so the record is late under the
new rule.

The generator stops when the detector marks any other sample than the 448th of the first run,
when any sample but the first is an anchor, when the segment has any window but this one, or
when the window's end does not fall in the second run before the deadline.
``python3 model/gen_cases.py`` changed ``tests/cases/corners`` alone:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change
   * - ``west.hex``
     - The old 199,657 words unchanged, then 9,559 idle words and the segment (4,308 words)
   * - ``records.hex``
     - One record appended (50)
   * - ``host.hex``
     - A ``LATE_COUNT`` read of 12 at vector cycle 200,105, before the segment. The final
       reads move from 200,173 to 214,464 and expect 13 late records and a bank count of 50.
   * - ``meta.hex``
     - Length, accepted samples, records and late records

``corners`` now has 217,428 cycles.


Probe counts
------------

The probe copy of the RTL from the marks segment, with one more print in the branch, ran all
twelve runs. Its lines for the segment, with the fields of the backward read::

   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1853156732 back_start mark 254 decode 286 all 31 between 0 age 478 words 31 slot 11 undecoded 2
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1853156732 back_room room 447 write 1
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1857043844 back_overwritten mark 254 words_left 31 known 1
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1857052540 back_overwritten mark 254 words_left 31 known 0
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1857113412 back_read addr 285 port_write 0 late 1
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1857409076 back_done mark 254 time 13071 known 0

The mark arrived with the second run's second write, with 31 words to read. The read
got no port during the second run. The branch was taken at the 449th write of the run and at
each of the seven after it, and the read's 31 words followed in the cycles after the run's last
write. The time it reported, 13,071, is the marked sample's vector cycle plus 16 modulo 65,536,
because the word that replaced the one after the marked sample also has a delta of 1. It
reported the time unknown.

The same copy ran ``corners`` of the parent commit as well. Its walker lines up to the
segment's start equal those of the new ``corners`` line for line (2,194 lines), and the other
eleven runs have the same vectors as before.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event, all twelve runs
     - before
     - after
     - in the segment
   * - Backward read (``mark_back``)
     - 536
     - 537
     - 1
   * - Write over the word after the marked sample while words are left (``back_room`` 0)
     - 0
     - 8, in 1 read
     - 8
   * - Time reported unknown by a backward read
     - 1
     - 2
     - 1
   * - Marks held, taken in the decode cycle, extension words fetched
     - as before
     - as before
     - 0


Records
-------

A scratch copy of the bench that printed each record check gave for the segment's record::

   RECORD carrier 1 n 6 marked 209663 exit 214292 lead 0 late 1 measured -789

The record left 1,002 cycles after its window's end, 789 cycles after the time at which its
lead would have reached 0. After the second run the read takes its 31 words, and the walker,
456 samples behind, takes port A ahead of stage 1's window reads. The 49 earlier records of
``corners`` left in the same cycles with the same leads as on the parent commit. The window end
met an empty estimator, and the bench judged it under the bound for clustered arrival::

   first exit: carrier 1 window ended at 213320, next record 1002 cycles later, extended bound 1339: carrier 1 (stage 1 from 320, reads done 820, port B 244)

The model's exit bound for a late record, 1,074 cycles after the window's end, had 72 cycles
to spare. ``corners`` now checks 1,080 service-order pairs (1,037 before) and 18 window ends at
an empty estimator (17).


Faults in scratch copies
------------------------

Each copy of the RTL outside the repository changed one line of the branch in ``ring_walker``
and ran all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - ``corners``
     - Other eleven runs
   * - ``back_known`` kept when the word after the marked sample is overwritten (``back_known <= back_known``)
     - pass
     - pass
   * - Flag taken one write early, at the marked sample's own word (``back_room == 9'd1``)
     - pass
     - pass
   * - Count of writes left never decremented (``back_room <= back_room``)
     - pass
     - pass
   * - Count of writes left cleared at the first write (``back_room <= 9'd0``)
     - 66 failures
     - fail in 7 runs (``workload``, ``two_carriers``, ``irregular``, ``low_rate``, ``enable``,
       ``frames``, ``bursts``), pass in ``idle``, ``resets``, ``ahb`` and ``mbist``

Some of the lines of the last copy::

   BENCH FAIL cycle 17869: host read 2 of 038 at vector cycle 17839 gave 00000018, expected 00000000 under mask 0000ffff
   BENCH FAIL cycle 21605: carrier 0 record 0: lead 0 late 1, measured lead 1226
   BENCH FAIL cycle 21605: carrier 0 record 0: late 1, the model expects 0

The first three copies change only what the read reports after the word is gone (or never
report it), and the record is late by age in every case: the walker gave its time over 3,860
cycles after the marked sample, and the time itself was right. They are masked, as argued
above, and no legal traffic can unmask them. The fourth reports unknown times for reads that
keep their words, and 441 records of the bench come late against the model.


Sign-off
--------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage,mutants -j 3 --out
/var/cache/build-h3/function`` at commit ddc6a4f, 536 s of wall time::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 535 s
   figures: bench_burst_cycles=97 bench_record_lead_cycles=803 bench_delay_cycles=3840 bench_record_latency_cycles=2444

.. list-table::
   :header-rows: 1

   * - Figure
     - main (ee0b5c3)
     - with the overwrite segment
   * - Lines covered
     - 2,374 of 2,400 (98.92%)
     - 2,376 of 2,400 (99.00%)
   * - Branches covered
     - 1,269 of 1,296 (97.92%)
     - 1,270 of 1,296 (97.99%)
   * - ``ring_walker`` branches not covered
     - 1
     - 0
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Survivors
     - 0, 17, 103
     - 0, 17, 103
   * - ``corners`` length, records, late records
     - 203,561 cycles, 49, 12
     - 217,428 cycles, 50, 13
   * - Workload figures
     - 97, 803, 3,840, 2,444 cycles
     - the same

The one branch more is ``rtl/ring_walker.v:367`` (``back_room == 9'd0``), which the list of
uncovered branches of the marks segment's check held and this one no longer does, and the two
lines more belong to it. No drawn mutant lies in lines 366 to 372 of ``ring_walker``.

``signoff run signoff/sukkur_bde.toml --only gatesim -j 3 --out /var/cache/build-h3/gatesim``,
also at ddc6a4f, on the release's two netlists (the synthesis netlist and the final database
of release 1.0, copied into ``build/sukkur_bde/``), 467 s of wall time::

   PASS  gatesim      24 of 24 items passed, 464 s

Each of the eight ``corners`` runs on the netlists (all ones and three random seeds for the
initial state, on each netlist) ends with::

   run corners: 32782 east samples checked, 50 records, 32 AHB transfers
   BENCH PASS

and each prints the same first-record line for the segment as the RTL, 1,002 cycles against
the bound of 1,339.


Not checked
-----------

* What the branch does. The record is late by the age of its marked sample whatever the
  walker reports, so a walker that keeps ``back_known`` there passes every run. Under the port
  rule the read can end only after the 481st sample, more than 3,840 cycles after the marked
  one, so no legal traffic can tell that walker from the real one.
* Stage 1's live check does not flag this window, although the specification (Estimator)
  says that it flags a start that has been overwritten. The burst reaches stage 1 only once
  the walker has its time, after the second run. The window's start (ring word 255, the
  one after the marked sample's) then holds the second run's 449th sample, which
  the replay has not read yet, so the check finds it live. A probe copy of ``ring_reader``
  printed::

     READERPROBE sukkur_bde_tb.dut.u_ring1.u_reader_a 1857556908 check addr 255 read_pointer 290 unread 453 distance 445 stale 0

  The check compares the start with the replay's unread words only, and a start replaced by
  a newer unread sample passes it. Under the port rule such a burst is late by age anyway,
  but its record carries estimates from the wrong samples, and the specification's sentence
  was wider than the RTL. The specification (Estimator) now says what the check compares and
  what such a record carries.
* The layout rests on the replay's cadence, the walker's and the mark's latency, measured on
  the RTL. A change to ``ring_walker``, ``ring_mem``, ``ring_replay``, ``ring_wr``,
  ``energy_det`` or ``west_in`` can move the segment off the branch without a failure, and
  the probe must then be run again.
