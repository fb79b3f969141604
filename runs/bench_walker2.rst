Bench: held marks, marks in the decode cycle and unknown times
==============================================================

After the walker segment (run record "Bench: the walker run") three branches of
``ring_walker`` were still reached by no bench run: a second mark held while the first still
waits (``mark1_valid``), a mark that arrives in the cycle in which the walk decodes its
sample (``mark_now``), and a marked time reported unknown (``marked_unknown``). Our probe on
the RTL of 81db7d1 counted none of them over the twelve runs. All three can be reached by
traffic that keeps the port rule and the generator's rules, and a new last segment of
``corners``, the marks segment, now reaches them. For the held marks and the unknown time the
generator's rules and the estimator leave less to check than we wanted, as set out below. The
RTL is unchanged.


What legal traffic can reach
----------------------------

A mark taken in its decode cycle needs the walker exactly 32 samples behind when the mark
arrives, and the walker reads as soon as 8 samples wait. It falls that far behind only while
it waits for a port or for an extension word. The wait of the walker segment's carrier 1 has
an end that we can place: a run in consecutive cycles after a silence keeps the first
sample's extension word from port A, and the walker stops at that sample until the first
cycle without a write. In that segment the mark arrived with 37 samples undecoded, 4 cycles
after the detecting sample, and a first trial that ended the run 4 samples after the
detecting one put the walker's decode 8 cycles after the mark. Ending the run on the sample
before the detecting one and sending that 4 cycles later put both in one cycle.

Two marks of one carrier held at once need the walker still short of the first marked sample
when the second mark arrives. The detector opens the next window no sooner than the sample
after the first window, 256 samples after the first marked sample, so the walker must trail by
at least 257 samples. It reads on port A in every cycle without a write of its carrier, and on
port B while writes hold port A, so it trails that far only while its carrier writes in every
cycle. The samples from the first marked one to the second detection therefore arrive in
consecutive cycles, at most 480 of them under the port rule, so the second marked sample comes
at most 447 cycles after the first. The generator lets a carrier's next window end only after
the previous record's deadline (3,776 cycles after its marked sample), because the model does
not predict when a record leaves. The second window then spans more than 3,776 - 447 = 3,329
cycles, while the generator expects a record on time only for a span of at most 3,776 - 1,074 =
2,702 cycles. The second record must therefore be late, and the generator stretches its window
past the late margin (4,076 cycles). The RTL itself would serve an earlier window, since the
first record here leaves 856 cycles after its marked sample.

A backward read reports an unknown time in three cases (specification, Lag walker and the
marked time), and each needs a marked sample older than 3,776 cycles under the port rule. The
simplest is a second anchor in the range. Anchors are at least 4,096 cycles apart, so two
samples that follow the marked one, each after a silence of over 4,096 cycles, are both
anchors. The read then starts at the sample before the later one, which is the earlier anchor,
and fetches that anchor's extension word. Stage 1 takes such a burst only after its window's
end, at least 223 samples after the detection, when the marked sample is over 3,999 cycles old
and the replay has read the window's first word. Stage 1's live check then flags the start, and
the record is late whatever the walker reports. In the overwritten cases the word or entry is
replaced only once the marked sample is over 3,840 cycles (the port rule) or 3,973 cycles (31
gaps of 128 cycles and a refresh anchor's 5) old, and the walker gives its time only after
that. No check at the ports can therefore tell a walker that drops the unknown flag under legal
traffic.

A walk reports an unknown time (``next_known`` 0 at a hit or in the decode cycle) only after it
has lost its count or meets a sample whose extension word is gone. Under the port rule neither
happens (specification, Lag walker and the marked time), so that case is not reached.


The segment
-----------

``marks_segment`` in ``model/gen_cases.py`` builds the traffic on a case of its own with seed
110 and joins it to the tracks of ``corners`` after the walker segment, as that segment is
built. It starts at vector cycle 163,840, the first multiple of 4,096 at least 8,500 cycles
after the walker segment's last sample and after its records have surely left. Every
carrier's first sample in it is an anchor, and carriers 1, 4, 6 and 7 stay silent. The marks
are found with each carrier's detector running on from its samples in ``corners``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Part
     - Carrier
     - Stimulus
   * - Decode cycle
     - 2
     - Noise every 9 cycles, a 600-cycle pause, then the marked sample and the 31 after it in
       consecutive cycles from vector cycle 164,814. The detecting sample comes 4 cycles after
       the run's last sample, the rest of the window every 9 cycles.
   * - Held marks
     - 5
     - Noise every 9 cycles, a 600-cycle pause, then from 168,285 a 12-symbol burst and the
       start of an 80-symbol burst in consecutive cycles, to 8 samples after the second
       detection (265 samples after the first marked sample). The rest of the second window
       every 20 cycles.
   * - Busy estimator
     - 0
     - Noise and a burst, a sample every 9 cycles, whose window ends at 168,268, 272 cycles
       before carrier 5's first window.
   * - Unknown time
     - 3
     - Noise every 9 cycles, the marked sample at 188,122, two samples each after a silence of
       4,300 cycles, then every 9 cycles. The detection falls at 196,992, when ``now`` is 400.

The generator's checks all stay on, and it also stops when carrier 5's marks do not fall as
planned, when its first marked sample is an anchor, or when carrier 3's anchors differ from
the plan. ``python3 model/gen_cases.py`` changed ``tests/cases/corners`` alone. Its
``west.hex`` holds the old 151,513 words unchanged, 12,327 idle words and the segment (35,808
words), ``records.hex`` gains 5 records (50), and ``host.hex`` gains ``LATE_COUNT`` reads of
10 (vector cycle 24,061) and 11 (173,964), with the final reads moved to 200,173 and
expecting 12 late records and a bank count of 50. ``corners`` now has 203,552 cycles.

Carrier 3's detection is placed just after ``now`` wraps because the read computes a time
of 0 (the anchor's time less itself), which then has a small age. Without the live check only
the unknown flag can make that record late, which the scratch copies below use.


Probe counts
------------

The probe copy of ``ring_walker`` from the walker run, with prints added for the mark
arriving, the second held mark and a walk without its extension word, and a print of the
stale flags in ``est_queue``, ran all twelve runs before and after. Its lines for the
segment::

   WALKPROBE sukkur_bde_tb.dut.u_ring2.u_walker 1433887788 mark_now mark 109 time 33758 known 1
   WALKPROBE sukkur_bde_tb.dut.u_ring5.u_walker 1464036820 mark_wait mark 174 decode 174 undecoded 37 held 0 held1 0
   WALKPROBE sukkur_bde_tb.dut.u_ring5.u_walker 1466062988 mark_wait mark 407 decode 174 undecoded 270 held 1 held1 0
   WALKPROBE sukkur_bde_tb.dut.u_ring5.u_walker 1466167340 hit mark 174 time 37229 known 1 use_ext 1 anchor 0 held1 1 wait 0
   WALKPROBE sukkur_bde_tb.dut.u_ring5.u_walker 1468219596 hit mark 407 time 37462 known 1 use_ext 0 anchor 0 held1 0 wait 0
   WALKPROBE sukkur_bde_tb.dut.u_ring3.u_walker 1713412012 back_start mark 369 decode 401 all 31 between 1 age 29 words 1 slot 17 undecoded 1
   WALKPROBE sukkur_bde_tb.dut.u_ring3.u_walker 1718446996 back_ext value 61366 anchor 1 owner 370 outside 0
   WALKPROBE sukkur_bde_tb.dut.u_ring3.u_walker 1718455692 back_done mark 369 time 0 known 0
   QUEUEPROBE 1731064892 stale_a carrier 3

The marked times are the marked samples' vector cycles plus 16, modulo 65,536 (164,814,
168,285 and 168,518). The extension word's value 61,366 is the first anchor's arrival time.
Stage 1 flagged the start of carrier 3's window (and of carrier 5's second window) stale.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Event, all twelve runs
     - before
     - after
     - in the segment
   * - Mark taken in its decode cycle (``mark_now``)
     - 0
     - 1
     - 1
   * - Mark held ahead of the walk (``mark_wait``)
     - 3
     - 5
     - 2
   * - Second mark held (``mark_wait`` with ``mark0_valid``)
     - 0
     - 1
     - 1
   * - Held mark taken with a second one held (``hit`` with ``mark1_valid``)
     - 0
     - 1
     - 1
   * - Backward read (``mark_back``)
     - 532
     - 534
     - 2
   * - Extension word fetched by a backward read
     - 10
     - 11
     - 1, an anchor's
   * - Backward read from the sample before an anchor
     - 7
     - 8
     - 1
   * - Time reported unknown by a backward read
     - 0
     - 1
     - 1
   * - Time reported unknown by the walk
     - 0
     - 0
     - 0

The events of ``corners`` before vector cycle 163,840 equal those of the old run.


Records
-------

A scratch copy of the bench that printed each record check gave, for the segment:

.. list-table::
   :header-rows: 1

   * - Carrier
     - Marked cycle
     - Exit
     - Lead, measured lead
     - Late
   * - 2
     - 164,814
     - 167,165
     - 1,489, 1,489
     - 0
   * - 0
     - 165,973
     - 168,577
     - 1,236, 1,236
     - 0
   * - 5
     - 168,285
     - 169,141
     - 2,984, 2,984
     - 0
   * - 5
     - 168,518
     - 173,161
     - 0, -803
     - 1
   * - 3
     - 188,122
     - 199,305
     - 0, -7,343
     - 1

After the run the walker catches up 270 samples on port A ahead of stage 1's window reads, so
carrier 5's first record leaves 601 cycles after its window's end. Carrier 0's record leaves
37 cycles after that window end, so the bench's bound on the first record after an empty
estimator does not apply to it. A scratch copy of the generator that ended carrier 0's window
700 cycles before carrier 5's made the real RTL fail::

   BENCH FAIL cycle 203581: carrier 5 window ended at 168570 with the estimator empty, and the next record left 601 cycles later, over 392

The bound rests on evenly spaced arrival, as the specification's latency budget does, so we
kept it and placed carrier 0's burst. Carrier 0's burst was later taken out again (After the
bound for clustered arrival, below).


Faults in scratch copies
------------------------

Each copy of the RTL outside the repository changed one line of ``ring_walker`` (three more
also one line of ``ring_reader``), and ran all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Change
     - ``corners``
     - Other eleven runs
   * - Mark taken in its decode cycle takes the time of the sample before (``marked_time <= mark_now ? walk_time : next_time``)
     - 1 failure, carrier 2's record, lead 600 cycles short
     - pass
   * - Second mark dropped (``mark1_valid <= 1'b0``)
     - 5 failures: carrier 5's second record missing, the late count and two ``LATE_COUNT`` reads, the bank count
     - pass
   * - Unknown flag dropped (``marked_unknown <= 1'b0``)
     - pass
     - pass
   * - Anchor bit of an extension word ignored (``if (owner_outside)``)
     - pass
     - pass
   * - Live check removed in ``ring_reader`` (``stale_start <= 1'b0``), real walker
     - pass
     - pass
   * - Live check removed, unknown flag dropped
     - 4 failures: carrier 3's record on time with a lead of 1,127, the late count, a ``LATE_COUNT`` read
     - pass
   * - Live check removed, anchor bit ignored
     - 4 failures, the same
     - pass

Some of the lines::

   BENCH FAIL cycle 203581: carrier 2 record 6: lead 889 late 0, measured lead 1489
   BENCH FAIL cycle 203581: carrier 5 sent 6 records, expected 7
   BENCH FAIL cycle 203581: carrier 3 record 6: lead 1127 late 0, measured lead -7343 is under 64
   BENCH FAIL cycle 203581: carrier 3 record 6: late 0, the model expects 1

The real RTL passes all twelve runs. The two walkers that drop the unknown time pass the
bench, because stage 1's live check makes the same record late, as argued above. The copy
without the live check passes all twelve runs as well, so the bench does not see that check
alone either. Every stale start in the bench belongs to a record that its age already makes
late.


Sign-off
--------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/function`` at commit 1be3027, 468 s of wall time::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 468 s
   figures: bench_burst_cycles=97 bench_record_lead_cycles=803 bench_delay_cycles=3840 bench_record_latency_cycles=2444

.. list-table::
   :header-rows: 1

   * - Figure
     - main (18081b7)
     - with the marks segment
   * - Lines covered
     - 2,370 of 2,400 (98.75%)
     - 2,374 of 2,400 (98.92%)
   * - Branches covered
     - 1,266 of 1,296 (97.69%)
     - 1,269 of 1,296 (97.92%)
   * - ``ring_walker`` branches not covered
     - 4
     - 1
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Survivors
     - 0, 17, 103
     - 0, 17, 103
   * - RTL simulation of all runs
     - 6.5 s
     - 6.4 s
   * - ``corners`` length, records, late records
     - 155,417 cycles, 45, 10
     - 203,552 cycles, 50, 12
   * - ``corners`` service-order pairs
     - 874
     - 1,081
   * - ``corners`` window ends at an empty estimator, longest wait
     - 13, 349 cycles
     - 17, 349 cycles
   * - Workload figures
     - 97, 803, 3,840, 2,444 cycles
     - the same

``signoff run signoff/sukkur_bde.toml --only gatesim -j 3 --out build/gatesim``, also at
1be3027, on the release's two netlists (the synthesis netlist and the final database of release
1.0, held in ``build/sukkur_bde/``), 498 s of wall time::

   PASS  gatesim      24 of 24 items passed, 496 s

Each of the eight ``corners`` runs on the netlists (all ones and three random seeds for the
initial state, on each netlist) ends with::

   run corners: 32109 east samples checked, 50 records, 31 AHB transfers
   BENCH PASS

and takes 32 to 44 s of simulation.


Not checked
-----------

* The marked time of the second held mark. Its record is late, so only a lost mark shows.
* Whether the walker reports an unknown time. Under legal traffic stage 1's live check makes
  the same record late, and the bench sees only the record. The scratch copies without the
  live check show that the walker's flag is then what makes it late. The live check itself
  is not seen by any run either.
* The estimator's timing after a window that ends during traffic in consecutive cycles, as
  laid out here. Carrier 0's record kept the bound on the first record from carrier 5's first
  window. This is closed by the change below.
* The last uncovered branch of ``ring_walker``, a backward read whose word after the marked
  sample is overwritten (``back_room`` 0). It needs 481 samples after the marked one before the
  read ends, and we have not settled whether legal traffic can do that. From the RTL it looks
  reachable: the read gets no port while writes hold port A and the replay holds port B, so a
  run of about 450 samples in consecutive cycles that starts as the mark arrives, during the
  replay of a like run 3,843 cycles earlier, would starve it. Such traffic has not been built
  or tried. The marked sample would then be overwritten as well, so stage 1's live check
  would make the record late by itself, as for the unknown time above.
* Carrier 2's alignment rests on the walker's cadence, measured on the RTL. A change to
  ``ring_walker``, ``ring_mem``, ``ring_wr`` or ``west_in`` can move it off the branch without
  a failure, and the probe must then be run again.


After the bound for clustered arrival
-------------------------------------

The bench now judges the first record after a window that ends during traffic in consecutive
cycles under a bound derived from the ring's ports (run record "Bench: the first record under
clustered arrival"). Carrier 0's burst in the marks segment then had no purpose, and we took
it out of ``marks_segment``. The segment's other carriers draw their noise from the same
generator, so their samples change, but the generator's checks place every mark and anchor as
planned. ``corners`` now has 203,561 cycles and 49 records, 12 of them late as before.

The bench passed all twelve runs (``signoff run ... --only bench``). Carrier 5's first window
end now meets an empty estimator and is judged under the derived bound::

   first exit: carrier 5 window ended at 168570, next record 601 cycles later, extended bound 672: carrier 5 (stage 1 from 64, reads done 397, port B 0)
   first exit: 17 window ends at an empty estimator, 6 of them under the extended bound; next record at most 349 cycles later under 392

The probe copy of the RTL, run on the new ``corners``, printed the same events in the segment
at the same cycles: the mark taken in its decode cycle on carrier 2, the two held marks on
carrier 5 and the unknown time on carrier 3, whose ring addresses moved by one.

With both changes on main (3d88e4c), ``signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage,mutants -j 6`` and ``--only gatesim -j 6`` against release_1's
netlists, each with its own output folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  gatesim      24 of 24 items passed, 297 s

Coverage was 98.92% of lines and 97.92% of branches, mutants 28 of 30 and 19 of 20 with
survivors 0, 17 and 103, and the workload figures stayed at 97, 803, 3,840 and 2,444 cycles.
Both netlists printed the same first-record lines as the RTL, carrier 5's 601 cycles against
672 among them.

