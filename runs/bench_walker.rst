Bench: the walker run
=====================

The lag walker times a mark in two ways that no bench run reached (run record "Bench: refresh
anchors and a lost walker in corners", Lost walker: cause and fix). Our probe on the RTL of
81db7d1 gives the same count as that record, 522 backward reads over the twelve runs, and
none of them fetches an extension word, and no mark arrives before the walk has decoded its
sample. The vector run ``walker`` reached both and passed. The sign-off command accepts only
twelve runs, so its traffic now ends ``corners`` instead (Folded into ``corners``). The RTL is
unchanged.


The branches in ``ring_walker``
-------------------------------

* Extension words of a backward read. A mark that the walk has passed (``mark_back``) starts a
  backward read over the samples after the marked one, down from the last one walked, or from
  the one before the last anchor when that anchor lies in the range. A returned sample word
  with a delta of 0 raises ``back_ext``, the read then asks for a prefetch of the extension
  slot below ``back_slot``, and the returned extension word takes its full delta off
  ``back_time`` (the ``back_data && data_prefetch`` branch, with the owner and anchor test).
  ``back_slot`` starts at ``ext_used``, or at ``anchor_slot`` when the read starts before an
  anchor.
* A mark ahead of the walk. ``mark_wait`` holds when the marked address lies among the samples
  written and not yet decoded (``mark_offset < undecoded``). The mark is kept in ``mark0`` and
  taken by ``hit`` when the walk decodes that sample, with ``next_time`` as its time.

The first needs a gap of 128 cycles or more before one of the samples from the marked one to
the last one walked. The mark comes with the detecting sample, 32 samples after the marked
one, and the walker is then at most a few samples behind, so the gap must fall between the
marked and the detecting sample. In every earlier run the pauses come elsewhere, such as after
the unique word in ``corners``.

The second needs the walker more than 32 samples behind when the mark comes. It asks for a
port once 8 samples wait, and port A is free in every cycle without a write of its carrier,
so it falls behind only while its carrier writes in every cycle and port B is taken as well.
Two kinds of legal traffic do that. A run in consecutive cycles after a gap of 128 cycles or
more leaves its first sample's extension word waiting for a port A cycle without a write,
and the walker stops at that sample (``ext_outstanding``) until the run ends. A run in
consecutive cycles that starts while port B replays an earlier run of the carrier, 3,843
cycles before, leaves the walker without either port, as in the walker lap of ``corners``.
The walker's threshold alone, or a quiet bus, never leaves it 32 samples behind.


The run
-------

``model/gen_cases.py`` builds ``walker`` with seed 109, and the other runs' files are
unchanged. All eight carriers are enabled at cycle 0, and the run has four parts:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Part
     - Carriers
     - Stimulus
   * - Gap in the range
     - 0 to 7
     - Noise at 3.5 Msym/s and one 80-symbol burst each. A gap of 132 to 429 cycles before
       the sample 1, 6, 12, 20, 28, 31 or 32 places after the marked one (carrier 7 at 5 and
       25).
   * - Extension held
     - 1
     - After a 600-cycle gap, the marked sample and the next 72 in consecutive cycles from
       vector cycle 6,713.
   * - Both ports held
     - 4, 7
     - Carrier 4 sends 200 samples in consecutive cycles from 9,162 and a burst in consecutive
       cycles from 13,005. Carrier 7 sends such a burst from 15,500 after over 4,096 quiet
       cycles, so it starts with an anchor.
   * - Anchor in the range
     - 3, 6
     - Each starts with an anchor after a long silence and is due a refresh anchor at the
       second period boundary, 10 samples after its marked sample (vector cycles 24,563 and
       24,564). Gaps of 144 cycles come 3 samples after the marked one, and on carrier 6 also
       20 after it.

Each burst sent in consecutive cycles slows to one sample per 9 cycles 72 samples after its
marked sample. The generator's checks all stay on: the port rule for every added sample, the
overrun and lateness predictions, the queue rule and the extension entries in flight. It also
models the anchor rule with the time base measured for the walker lap (``now`` 16 at vector
cycle 0, a sample stamped 1 cycle before a period boundary encoded as the first after it), and
stops when a planned anchor falls elsewhere, when an anchor falls between a marked sample of
the first part and its detection, or when a sample that could take a refresh anchor lies
within 2 cycles of a boundary. The run has 32,537 cycles and 13 records, none late.

A first layout sent each of the three bursts of the middle parts in consecutive cycles to the
end of its window. Every record and lead was right, but the bench's bound on the first record
after an empty estimator failed twice::

   BENCH FAIL cycle 28470: carrier 1 window ended at 8442 with the estimator empty, and the next record left 692 cycles later, over 392
   BENCH FAIL cycle 28470: carrier 4 window ended at 12739 with the estimator empty, and the next record left 542 cycles later, over 392

When such a run ends, the walker catches up on port A ahead of stage 1's window reads. The
specification's latency budget assumes evenly spaced arrival (specification, Estimator), so
we changed the layout and left the bound as it is.


Probe counts
------------

A copy of the RTL outside the repository, with ``$display`` lines in ``ring_walker`` and no
other change, ran all thirteen runs. Its lines for the two reads around carrier 6's refresh
anchor and for carrier 1's held mark::

   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 216865196 back_start mark 98 decode 130 all 31 between 1 age 21 words 9 slot 4 undecoded 1
   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 221926268 back_prefetch slot 3 port_write 0
   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 221952356 back_ext value 144 anchor 0 owner 101 outside 0
   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 221961052 back_done mark 98 time 24355 known 1
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 59006708 mark_wait mark 170 decode 170 undecoded 37 held 0
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 59389332 hit mark 170 time 6729 known 1 use_ext 1 anchor 0

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - ``walker``
     - Other twelve runs
   * - Backward read (``mark_back``)
     - 10
     - 522
   * - Extension word subtracted (``back_data && data_prefetch``)
     - 10, in 9 reads
     - 0
   * - Read that starts at a sample with a delta extension
     - 2 (carriers 5, 7)
     - 0
   * - Read from before an anchor, extension word below it
     - 2 (carriers 3, 6)
     - 0 (5 with none)
   * - Mark held ahead of the walk (``mark_wait``)
     - 3 (carriers 1, 4, 7)
     - 0
   * - Held mark taken (``hit``)
     - 3
     - 0
   * - Mark taken in its decode cycle (``mark_now``)
     - 0
     - 0
   * - Unknown time reported
     - 0
     - 0

The first part's reads all went to port B while writes held port A, and the last part's to
port A on a quiet bus, with one word each on port B. The held marks were 0, 28 and 29 samples ahead
of the walk, with 37, 65 and 66 samples undecoded, and were taken 44, 70 and 76 cycles after
they arrived. Carrier 6's first-part read holds no extension word, because the walker had not
read the detecting sample when the mark came. Every marked time is the marked sample's vector
cycle plus 16, the arrival time. A scratch copy of the bench that printed each record check
gave the same lead as measured for all 13 records, from 650 to 1,824 cycles, none late.


Faults in scratch copies
------------------------

Three copies of the RTL outside the repository each changed one line of ``ring_walker``.
Each fails ``walker`` and passes the other twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - ``walker``
     - Other twelve runs
   * - Extension word's delta not subtracted (``back_time <= back_time``)
     - 14 failures: 9 records with a wrong lead (every one whose read fetched a word) and 5
       of the service order
     - pass
   * - Held mark takes the time of the sample before (``hit ? walk_time : next_time``)
     - 3 failures, the records of carriers 1, 4 and 7
     - pass
   * - Read from before an anchor starts at ``ext_used``
     - 6 failures: the records of carriers 3 and 6 come late at measured leads of 1,097 and
       950, with the late count and a ``LATE_COUNT`` read
     - pass

Some of the lines::

   BENCH FAIL cycle 32566: carrier 7 record 0: lead 1095 late 0, measured lead 690
   BENCH FAIL cycle 32566: carrier 1 record 1: lead 1202 late 0, measured lead 1802
   BENCH FAIL cycle 32566: carrier 4 record 1: lead 1806 late 0, measured lead 1807
   BENCH FAIL cycle 32566: carrier 3 record 1: lead 0 late 1, measured lead 1097

Carrier 7's lead is 405 cycles off, the sum of its two gaps' deltas (271 and 134). The held
mark on carrier 4 is off by one cycle only, the delta of a sample in a run, and the bench
still sees it.


Sign-off
--------

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3 --out
build/signoff_walk``, with ``+test=walker`` as the thirteenth entry of the bench's plusargs::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        17 of 17 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 64 s
   SIGNOFF FAIL sukkur_bde (not signed off): 3 passed; failed: design; not run: mutants, ...

The sign-off command allows a bench at most twelve runs, so ``design`` fails on the new entry,
and CI's ``--only lock,design,bench`` fails with it. ``bench`` runs all thirteen, and every one
passes. The same command with the twelve runs of the parent commit (``--out
build/signoff_base12``) passed lock, design, bench and coverage:

.. list-table::
   :header-rows: 1

   * - figure
     - twelve runs
     - with ``walker``
   * - lines covered
     - 2,351 of 2,400 (97.96%)
     - 2,370 of 2,400 (98.75%)
   * - branches covered
     - 1,256 of 1,296 (96.91%)
     - 1,265 of 1,296 (97.61%)
   * - ``ring_walker`` branches not covered
     - 13
     - 4
   * - RTL simulation of all runs
     - 5.2 s
     - 5.7 s
   * - workload figures
     - 97, 803, 3,840, 2,444 cycles
     - the same


Folded into ``corners``
-----------------------

The sign-off command accepts at most twelve runs in a bench, so ``walker`` cannot stand as a
run of its own, and neither a pending row nor a waiver can add it. Its traffic is now the last
segment of ``corners``. That run already appends segments after a quiet spell, runs with
``+verilator+error+limit+10000``, and keeps at least seven carriers enabled throughout, so
``now`` runs on and the measured time base holds to its end. ``enable`` also appends a
segment, but it ends with three carriers enabled. The bench and ``design.json`` are back to
the twelve runs of commit 9f5012a, in the same order.

``walker_segment`` builds the traffic on a case of its own with seed 109, as the run did, and
joins it to the tracks of ``corners`` after the pending-extension segment. It starts at vector
cycle 122,880, the first multiple of 4,096 at least 8,500 cycles after the last sample
(110,575) and after every earlier record has surely left. The rings have drained by then,
every carrier's first sample follows a silence of over 12,000 cycles and is an anchor, and
the segment keeps the phase against ``now`` that the run had. The generator finds the marks
with each carrier's detector running on from its samples in ``corners``, and they fall on the
same samples as in the run. The segment's 28,633 west words equal those of ``walker`` moved
by 122,880 cycles, word for word.

``python3 model/gen_cases.py`` then changed ``tests/cases/corners`` alone, and
``tests/cases/walker`` was removed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change
   * - ``west.hex``
     - The first 110,576 words unchanged, 12,304 idle words, then the segment (151,513 words)
   * - ``records.hex``
     - The 32 records unchanged, 13 appended
   * - ``host.hex``
     - The first six entries unchanged, among them the ``LATE_COUNT`` reads of 1, 9 and 10.
       The 13 final reads move from vector cycle 110,676 to 151,613, and ``BANK0_STAT``
       expects a count of 45 instead of 32.
   * - ``meta.hex``
     - Lengths, accepted samples and records per carrier

The probe copy, built again with the twelve-run bench, ran all twelve runs. Its events in
``corners`` before cycle 122,880 are those of the old ``corners`` (32 backward reads, 4 of
them from before an anchor, no extension word, no held mark), and its events from there on
are those of ``walker`` in the same order, 122,880 cycles later, with the same field values
apart from ring addresses and the 16-bit marked times. The counts:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Event
     - Walker segment
     - Rest of the bench
   * - Backward read (``mark_back``)
     - 10
     - 522
   * - Extension word subtracted (``back_data && data_prefetch``)
     - 10, in 9 reads
     - 0
   * - Read that starts at a sample with a delta extension
     - 2 (carriers 5, 7)
     - 0
   * - Read from before an anchor, extension word below it
     - 2 (carriers 3, 6)
     - 0 (5 with none)
   * - Mark held ahead of the walk (``mark_wait``)
     - 3 (carriers 1, 4, 7)
     - 0
   * - Held mark taken (``hit``)
     - 3
     - 0
   * - Mark taken in its decode cycle (``mark_now``)
     - 0
     - 0
   * - Unknown time reported
     - 0
     - 0

Carrier 6's read around its refresh anchor and carrier 1's held mark, as the probe printed
them in ``corners``::

   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 1285429676 back_start mark 51 decode 83 all 31 between 1 age 21 words 9 slot 13 undecoded 1
   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 1290490748 back_prefetch slot 12 port_write 0
   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 1290516836 back_ext value 144 anchor 0 owner 54 outside 0
   WALKPROBE sukkur_bde_tb.dut.u_ring6.u_walker 1290525532 back_done mark 51 time 16163 known 1
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1127571188 mark_wait mark 441 decode 441 undecoded 37 held 0
   WALKPROBE sukkur_bde_tb.dut.u_ring1.u_walker 1127953812 hit mark 441 time 64073 known 1 use_ext 1 anchor 0

Each marked time is the marked sample's vector cycle plus 16, modulo 65,536 (carrier 6's
sample came at 147,219).

The three faulty walkers, built again with the twelve-run bench, fail ``corners`` on the
segment's records alone and pass the other eleven runs. The real RTL passes all twelve.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - ``corners``
     - Other eleven runs
   * - Extension word's delta not subtracted
     - 14 failures, as in ``walker``: 9 records with a wrong lead and 5 of the service order
     - pass
   * - Held mark takes the time of the sample before
     - 3 failures, the segment's records of carriers 1, 4 and 7
     - pass
   * - Read from before an anchor starts at ``ext_used``
     - 6 failures: the records of carriers 3 and 6 late, the final ``LATE_COUNT`` read 12
       against 10, and the late count
     - pass

Some of the lines::

   BENCH FAIL cycle 155446: carrier 7 record 4: lead 1095 late 0, measured lead 690
   BENCH FAIL cycle 155446: carrier 1 record 5: lead 1202 late 0, measured lead 1802
   BENCH FAIL cycle 155446: carrier 4 record 5: lead 1806 late 0, measured lead 1807
   BENCH FAIL cycle 151710: host read 7 of 038 at vector cycle 151680 gave 0000000c, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 155463: 12 late records, the model expects 10

The leads are those of ``walker``, and only the record numbers and cycles have moved.

``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff_fold``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 472 s
           note: survivor 0 (all): rtl/ring_wr.v:105: 'stale[c]' stuck at 0, in the logic of u_ring_wr.anchor
           note: survivor 17 (all): rtl/est_fft.v:216: bit 1 of a constant inverted in 'result_count == 2'd2', in the logic of u_est.u_fft.result1 (Yosys's $eq, pin B, bit 1 of 2)
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 103 (control): rtl/ring_reader.v:57: u_ring7.u_reader_a.left[6] stuck at 0 in 'left - 7'd1', in the logic of u_ring7.u_reader_a.left (Yosys's $sub, pin A, bit 6 of 7)
   figures: bench_burst_cycles=97 bench_record_lead_cycles=803 bench_delay_cycles=3840 bench_record_latency_cycles=2444
   SIGNOFF PARTIAL sukkur_bde (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

Coverage has 2,370 of 2,400 lines and 1,266 of 1,296 branches. The one branch more than with
``walker`` as a run of its own is the wrap of ``head_window`` in ``est_queue``
(``window >= 10'd480``). Only the segment can reach it, since everything before it is as in
the old ``corners``, and its windows now lie at other ring addresses than in ``walker``.
Mutants caught 28 of 30 over all modules and 19 of 20 in control logic, with the survivors 0,
17 and 103 of signoff_7, and one control mutant (92) set aside by rule. Only mutant 96
(control, ``LATE_COUNT``) is caught by ``corners``, at the ``LATE_COUNT`` read after the lone
record, so no drawn mutant rests on the segment.

.. list-table::
   :header-rows: 1

   * - figure
     - twelve runs, parent commit
     - thirteen runs
     - twelve runs, ``corners`` with the segment
   * - design
     - pass
     - fail, 13 runs
     - pass
   * - lines covered
     - 97.96%
     - 98.75%
     - 98.75%
   * - branches covered
     - 96.91%
     - 97.61%
     - 97.69%
   * - ``ring_walker`` branches not covered
     - 13
     - 4
     - 4
   * - mutants
     - not run (signoff_7: 28 of 30, 19 of 20)
     - not run
     - 28 of 30, 19 of 20
   * - RTL simulation of all runs
     - 5.2 s
     - 5.7 s
     - 6.5 s
   * - ``corners`` length
     - 114,480 cycles
     - 114,480 cycles
     - 155,417 cycles
   * - ``corners`` records
     - 32
     - 32 (and 13 in ``walker``)
     - 45
   * - ``corners`` service-order pairs
     - 442
     - 442 (67 in ``walker``)
     - 874
   * - ``corners`` window ends at an empty estimator, longest wait
     - 8, 340 cycles
     - 8, 340 cycles (5, 349 in ``walker``)
     - 13, 349 cycles
   * - workload figures
     - 97, 803, 3,840, 2,444 cycles
     - the same
     - the same


Gate-level simulation
---------------------

The segment was then run on both netlists of release_1 (the synthesis netlist and the final
database of release 1.0, which equal route_8's): ``signoff run signoff/sukkur_bde.toml --only
gatesim -j 8`` at commit bd3f627, with ``build`` holding links to that run's files::

   PASS  gatesim      24 of 24 items passed, 206 s

On the final netlist each of the four ``corners`` runs (all ones and three random seeds for
the initial state) ends with::

   run corners: 30676 east samples checked, 45 records, 29 AHB transfers
   BENCH PASS


Not done
--------

The design check passes again with twelve runs. Coverage still misses four branches of ``ring_walker``.
Two hold a second mark behind the first (``mark1_addr``), and two report an unknown time (the
word after the marked sample overwritten, or an extension word of an anchor or of a sample
outside the range). ``mark_now`` was not reached either.

Weaknesses of the bench that the segment leaves as they were:

* The bound on the first record after an empty estimator (392 cycles) assumes evenly spaced
  arrival, as the specification's latency budget does. With whole windows in consecutive
  cycles the first layout exceeded it by 150 and 300 cycles with every record on time. Each
  burst of the segment therefore slows to one sample per 9 cycles before its window ends, no
  window of the bench ends during traffic in consecutive cycles, and the estimator's timing
  after such a window is not checked. A second held mark needs such a window, and is not
  reached for that reason.
* An unknown time needs a marked sample older than 3,776 cycles, whose record is late by its
  age anyway, so the bench could not tell that branch from a known time.
* The counts rest on the walker's cadence and the measured time base, so a change to
  ``ring_walker``, ``ring_mem``, ``ring_wr`` or ``west_in`` can move the segment off its
  branches without a failure, and the probe must then be run again.
