RTL fix 1: FFT result room and refresh anchors in dense traffic
===============================================================

Two bench runs failed on the frozen RTL 562c8f4 with west traffic that keeps the port rule,
``corners`` on the record order and ``enable`` on the east stream (run record "Bench: mutant
survivors of the function checks", verification chapter, Estimator backlog). Commit 54a8011
changes two expressions, one in ``est_fft`` and one in ``ring_wr``, and every bench run
passes on it. No port, instance, register or clock gate changed name.

FFT room
--------

``corners`` failed with::

   BENCH FAIL cycle 38484: carrier 4 record (marked cycle 32445) left at 35063, before the record of carrier 3 (marked cycle 32394, window end 34489)

``held`` in ``est_fft`` counts the bursts between their tag push and their take by stage 3,
and ``room`` was ``held != 3``. Stage 1 turns idle in the cycle of a tag push and may start
its next frame there, but ``held`` counts the pushed burst only from the next cycle. In
``corners`` carrier 4's tag is pushed at vector cycle 34,724 with one result waiting
(carrier 2) and carrier 3's burst still in the FFT, so ``held`` reads 2 and stage 1 starts
a flush frame in that cycle. Carrier 4's result then left the FFT at 34,815 with both result
slots full and no take, the count went to 3, and the take at 34,848 loaded ``result0`` with
carrier 4's result instead of carrier 3's. A probe on ``peak_done`` at a count of 2 in a
scratch copy of the RTL (outside the repository) printed, in ps::

   PROBE 303016000 fft peak with two waiting take=0 held=3

``room`` now also reads 0 when ``held`` is 2 and a burst's tag is pushed in the same cycle.
A take in that cycle is not counted, which costs at most one cycle of waiting. This is what
the estimator chapter (Stage 2: FFT and peak) already stated, so the document only gained a
sentence on the push cycle. With the fix, stage 1 waits in ``corners`` until stage 3 takes
carrier 2's result at 34,848 and starts the flush frame in the next cycle. Carrier 3's result
is taken at 34,921, carrier 4's leaves the FFT at 34,940 into a free slot, and the records
leave in marked order. The same change keeps ``held`` from wrapping from 3 to 0, which the old
logic allowed when the frame that started early was a burst.

Refresh anchors
---------------

``enable`` failed in ring 1's replay::

   %Error: ring_replay.v:214: Assertion failed in sukkur_bde_tb.dut.u_ring1.u_replay: sukkur_bde_tb.dut.u_ring1.u_replay: sample launched late

``ring_wr`` made a sample an anchor whenever two period boundaries had passed since the
carrier's last anchor, whatever the gap before it. In ``enable`` that is the cluster sample
at ``now`` 36,863, one cycle after the previous sample. An anchor's sample word holds delta
0, so the replay needs its extension word too, and it can read that word only once the sample
word is back. The entry is then ready 8 cycles after the sample word's read, while in a dense
cluster that read comes only 3 cycles before the previous sample's launch, so an anchor less
than 5 cycles behind its predecessor is launched late. Ring 1 launched 125 samples late, and
132 of carrier 1's samples never left east (1,749 of 1,881). With a silence of 1,500 cycles
before the cluster, the first cluster sample's extension word was still waiting for a port A
cycle without a sample write when the anchor's word came, which overflows the ring's one-word
extension write queue, and 211 of carrier 1's samples never left east (1,656 of 1,867)::

   [320730000] %Error: ring_mem.v:625: Assertion failed in sukkur_bde_tb.dut.u_ring1: sukkur_bde_tb.dut.u_ring1: extension write queue overflow

The specification sized both the replay and the write queue on extension entries that follow
a silence of 128 cycles, and its statements that the read-ahead covers a carrier due in
consecutive cycles and that one holding register is enough did not hold for a refresh
anchor. A refresh anchor now waits for a sample at least 5 cycles after the carrier's
previous one (``refresh_anchor`` in ``ring_wr``). That gap holds a cycle without a sample
write of the carrier, so the queued word is written first, and it gives the replay its 8
cycles. Under the port rule a carrier sends at most 480 samples with gaps of 4 cycles or less
in a row, so the anchor is put off by at most 479 samples, about 1,920 cycles, and the walker
still regains its absolute time. We corrected the specification's Capture rings and Replay
sections, including the claim that the ring is empty whenever an anchor is written, which
holds only for the first anchor after an enable and for an anchor after a long silence. We
also considered a two-word write queue together with an extension prefetch in the replay,
but that changes all eight ring wrappers and the replay's queue, while the writer's
decision is one compare.

We checked the threshold in scratch runs of ``enable`` whose cluster has one longer gap 20
cycles after the boundary, built from the generator with a changed cluster and run with the
bench on scratch copies of the RTL with probes added. The copies of 54a8011 were taken before
a comment in ``ring_wr``'s header was reworded, which is the only difference:

.. list-table::
   :header-rows: 1

   * - cluster
     - RTL
     - refresh anchor (gap before it)
     - result
   * - as committed
     - 562c8f4
     - in the cluster (1)
     - 125 late launches, 133 failures
   * - as committed
     - 54a8011
     - first sample after the cluster (101)
     - pass
   * - one gap of 4
     - 54a8011 with a threshold of 4
     - at the gap (4)
     - 128 late launches, 97 failures
   * - one gap of 4
     - 54a8011
     - first sample after the cluster (101)
     - pass
   * - one gap of 5
     - 54a8011
     - at the gap (5)
     - pass
   * - 1,500-cycle silence before it
     - 562c8f4
     - in the cluster (1)
     - queue overflow, 290 failures
   * - 1,500-cycle silence before it
     - 54a8011
     - first sample after the cluster (101)
     - pass
   * - 1,500-cycle silence, one gap of 5
     - 54a8011
     - at the gap (5)
     - pass

A threshold of 5 is therefore exact for the replay, with no margin left, and the comment at
``refresh_anchor`` says why it is there. With the probe in the twelve bench runs, only
``enable`` puts an anchor off (112 samples). In every other run each refresh anchor comes at
least 5 cycles after the sample before it, so those anchors are the same as on 562c8f4, and
``workload`` and ``bursts`` have refresh anchors exactly 5 cycles after the sample before.

Results
-------

Before is the function run of the survivor work on the RTL of 562c8f4 (``build/signoff/fn17``
and ``build/signoff/mut17``, bench_survivors), after is commit 54a8011:

.. list-table::
   :header-rows: 1

   * - figure
     - 562c8f4
     - 54a8011
   * - bench runs passing
     - 10 of 12 (``enable`` and ``corners`` fail)
     - 12 of 12, bench 16 of 16 items
   * - coverage
     - cannot run (last 98.79% of lines, 97.42% of branches)
     - 98.88% of lines, 97.66% of branches
   * - mutants, all modules
     - cannot run (29 of 30 on 67a399a, before the failing segments)
     - 28 of 30 (2 proved equivalent)
   * - mutants, control logic
     - cannot run (18 of 20 on 67a399a)
     - 18 of 20 (1 proved equivalent, 1 set aside)
   * - ``burst_cycles``, ``record_lead_cycles``, ``delay_cycles``, ``record_latency_cycles``
     - 97, 803, 3,840, 2,444
     - 97, 803, 3,840, 2,444
   * - logic cells (``make synth``)
     - 65,310
     - 65,092
   * - logic cell area
     - 1,391,180 um2
     - 1,389,194 um2
   * - flip-flops
     - 14,067
     - 14,067
   * - starting utilization (``make floorplan``)
     - 53.04% (route_4)
     - 53.00% (53.01% in ``floorplan.txt``)
   * - rtl check on the floorplan netlist
     - 7 of 7 items (rtl_fp)
     - 7 of 7 items

The survivors are 0 and 17 (all) and 102 and 108 (control). 17 was caught by ``irregular``
on 562c8f4, whose backlog reached a take and a peak in one cycle with two results waiting.
The fixed ``room`` makes that state unreachable, and bench_survivors now argues the mutant
equivalent in full. The logic shrank by 218 cells although the change adds a few gates. We
synthesized 562c8f4 again with the same flow in a scratch folder and got 65,310 again, so the
difference is how ABC maps the whole netlist after a small change, not the change itself.

Runs
----

All in this worktree, with three threads for the sign-off command:

* ``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3 --out
  build/signoff/fix_fn``: lock not applicable (no locked copy), design 14 of 14, bench 16 of 16
  (137 s), coverage 3 of 3 (144 s). An earlier run, before the pending rows were removed,
  failed only on those rows ("nothing fails under the pending row").
* ``signoff run signoff/sukkur_bde.toml --only mutants -j 3 --out build/signoff/fix_mut``:
  pass, 2 of 2 items, 767 s.
* ``make synth`` (167 s) and ``make floorplan`` (18 s) into this worktree's own build folder,
  with the Makefile's four threads.
* ``signoff run signoff/sukkur_bde.toml --only rtl,equiv -j 3 --out build/signoff/fix_rtl``
  stops on both checks, because ``files.odb`` names a final database that this build folder
  does not have::

     ERROR rtl          0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/sukkur_bde/final.odb

* As in rtl_fp, the same configuration with ``files.odb`` on ``2_floorplan.odb``, copied to
  ``build/rtl_fix.toml`` (``signoff run build/rtl_fix.toml --only rtl,equiv -j 3 --out
  build/signoff/fix_rtl_fp``), judges the floorplan netlist::

     PASS  equiv        6 of 6 items passed, 55 s
     PASS  rtl          7 of 7 items passed, 589 s
           note: not a full proof: 1 of 46379 compare points rest on 20000 random cycles (u_est.u_fft.u_peak.even_bin[0])

  The rtl items are the same as on 562c8f4: 130 of 130 outputs, 14,506 of 14,507 registers'
  next states, 14,341 of 14,341 clocks and resets, 3,060 of 3,060 macro inputs, and 0
  differences in 64 random runs of 20,000 cycles.

Merged bench
------------

The change was then merged with the bench that holds the walker lap in ``corners`` and the
three directed segments after its estimator backlog (lost walker, crowded refresh, pending
extension; run record "Bench: refresh anchors and a lost walker in corners"). The generator
gained only a comment from the change, and ``make cases`` gives the same vectors, ``corners``
at 114,480 cycles. ``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j
3 --out build/signoff/integ3_fn`` gave SIGNOFF PARTIAL, with bench and coverage open on their
pending rows. ``enable`` passes, and ``corners`` fails only on the lost walker, with no RTL
assertion::

   BENCH FAIL cycle 110771: host read 7 of 038 at vector cycle 110741 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 114509: carrier 5 record 3: lead 0 late 1, measured lead 1432
   BENCH FAIL cycle 114509: carrier 5 record 3: late 1, the model expects 0
   BENCH FAIL cycle 114527: 11 late records, the model expects 10

The lost walker is a fault of ``ring_walker``, which this change does not touch. Before is the
run of the same bench on 562c8f4 (``build/signoff/integ2_fn`` and ``integ2_mut``):

.. list-table::
   :header-rows: 1

   * - figure
     - 562c8f4
     - 54a8011
   * - bench items
     - 14 of 16 (``enable`` and ``corners`` fail)
     - 15 of 16 (``corners`` fails)
   * - ``corners``
     - 11 bench lines, 126 assertion errors
     - 4 bench lines (lost walker), no assertion error
   * - coverage
     - cannot run (``enable``)
     - cannot run (``corners``)
   * - mutants
     - stops at its clean run of ``enable``
     - stops at its clean run of ``corners`` (87 s)
   * - workload figures
     - 97, 803, 3,840, 2,444
     - 97, 803, 3,840, 2,444
   * - RTL simulation of the twelve runs
     - 10.4 s
     - 10.4 s

The backlog of ``corners`` sits five periods of ``now`` later than in the bench that the
change was made on. A probe in a scratch copy of ``est_fft`` shows the fix at the same place
relative to the segment. Carrier 4's tag is pushed at vector cycle 55,204 with ``held`` at 2,
and ``room`` reads 0 there. Stage 3 takes carrier 2's result at 55,328 and the flush frame
starts in the next cycle. Carrier 3's result is taken at 55,401, and carrier 4's leaves the
FFT at 55,420 into a free slot.

The two refresh-anchor segments were placed from measured time-base values, so that their
last sample is the first one of the carrier due a refresh anchor. We probed ``ring_wr`` in a
scratch copy of 54a8011 for every sample that is due a refresh anchor or becomes an anchor,
and in a second copy whose ``refresh_anchor`` has the gap term taken out, which is the anchor
rule of 562c8f4. The times are in ps::

   PROBE 819368000 carrier 6 stamp 28671 gap 1 periods 2 first 0 stale 0 long 0 refresh 0 anchor 0
   PROBE 961843000 carrier 3 stamp 45055 gap 1 periods 2 first 0 stale 0 long 0 refresh 0 anchor 0

.. list-table::
   :header-rows: 1

   * - sample
     - gap
     - without the gap term
     - 54a8011
   * - carrier 6, last of the crowded run (vector cycle 94,191)
     - 1
     - refresh anchor, run fails as on 562c8f4
     - put off, no later sample of carrier 6
   * - carrier 3, after the extension entry (110,575)
     - 1
     - refresh anchor, run fails as on 562c8f4
     - put off, no later sample of carrier 3
   * - carrier 2, first lap run after its 6-cycle gap
     - 6
     - refresh anchor
     - refresh anchor
   * - carrier 5, lost walker lap run after its 6-cycle gap
     - 6
     - refresh anchor
     - refresh anchor

Both segments therefore still reach the sample they were built for, and on 54a8011 each puts
a refresh anchor off. The copy without the gap term fails ``corners`` with the ten bench
lines of the two segments and the lost walker and the 126 assertion errors of 562c8f4. Only
the backlog's line is gone, since that copy keeps the FFT fix. Note that neither carrier
sends again in ``corners``, so the put-off anchor is never written there, and the segments
check that the stream stays exact, not where the anchor lands. That is covered only by
``enable``. The other eleven runs have the vectors of the probe runs above, so ``enable`` and
``corners`` are now the two runs that put an anchor off.

The mutants check cannot draw mutants while ``corners`` fails, so ``signoff run
signoff/sukkur_bde.toml --only mutants -j 3 --out build/signoff/integ3_mut`` stopped at its
clean run. Its ``mutated.v`` selects among 150 mutations as before, and 0 and 17 sit on the
same terms as far as the netlist shows (a one-bit select masked in the OR of the anchor
decision, and bit 1 of a compare constant of 2). In its build (``mutants/bench0``, with
``+verilator+rand+reset+1``) ``corners`` without a mutant fails on the 4 lines above. With
``+signoff_mutant=0`` it fails on three more, the read between the laps and the first lap's
record, and the final read and late count move from 11 to 12::

   BENCH FAIL cycle 48761: host read 5 of 038 at vector cycle 48731 gave 0000000b, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 114509: carrier 2 record 3: lead 0 late 1, measured lead 1431
   BENCH FAIL cycle 114509: carrier 2 record 3: late 1, the model expects 0
   BENCH FAIL cycle 110771: host read 7 of 038 at vector cycle 110741 gave 0000000c, expected 0000000a under mask 0000ffff
   BENCH FAIL cycle 114527: 12 late records, the model expects 10

So the walker lap still catches survivor 0 on the fixed RTL. With ``+signoff_mutant=17``
``irregular`` passes, as the equivalence argument for 54a8011 expects. Until ``corners``
passes, these lines and not a verdict of the mutants check carry the catch of 0, and the
coverage and mutants figures of the merged bench are not measured.

On the merged bench, in this worktree's own build folder with three threads:

* ``signoff run signoff/sukkur_bde.toml --only lock,design,bench,coverage -j 3 --out
  build/signoff/integ3_fn``: lock not applicable, design 14 of 14, bench 15 of 16 (102 s),
  coverage open at 1 of 2 items (101 s), both on their pending rows. It ran on the merge and
  again, with the same lines, after the generator's notes changed (111 s and 110 s the first
  time). An earlier run of the
  same tree in ``build/signoff/integ3_pre``, with the pending rows of 562c8f4, failed only on
  the ``enable`` row ("nothing fails under the pending row") and gave the same bench lines.
* ``signoff run signoff/sukkur_bde.toml --only mutants -j 3 --out build/signoff/integ3_mut``:
  open, stopped at its clean run of ``corners`` (87 s). Its ``bench0`` build was then run on
  ``corners`` with ``+signoff_mutant=0`` and without a mutant, and on ``irregular`` with
  ``+signoff_mutant=17``.
* Two scratch builds of the bench outside the repository, one with probes in ``ring_wr`` and
  ``est_fft`` and one that also has the gap term taken out of ``refresh_anchor``, each run on
  ``corners`` alone.

Not run: gatesim, faults, the flow past the floorplan, and so every timing, power, layout
and IR check on the new RTL. Both changes add logic to a path that starts at flip-flops
(``room`` into stage 1's start, the gap compare into ``ring_wr``'s stage 2 accept), and
neither has been timed. The flow run of commit 2bab539 builds 562c8f4, so its database does
not hold this change.
