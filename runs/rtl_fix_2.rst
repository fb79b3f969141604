RTL fix 2: lost marks, false late flags, clustered bursts, pass-through, record reads, BIST edge
==============================================================================================

Six cases failed at the ports of the frozen RTL 81db7d1 with input that the interface chapter
allows. Each was mended in the RTL, and each has a test in the project's bench that fails on
81db7d1 and passes on the mended RTL. The RTL of the mends is commit 44b6e2b, and commit
c80552c restructures one path of the new estimator queue for timing without changing its
behaviour. Neither changed a port or a clock. The layout was then run again from synthesis
(see Layout below).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Cause on 81db7d1
     - Mend
   * - Lost marked time
     - ``ring_walker`` loaded a finished mark on ``back_done``, ``hit`` or ``mark_now`` even
       while the previous one still waited for ``marked_take``. A burst detected two samples
       after the previous window's end replaced that window's time, the queue entry then met
       a mark of another address, discarded it and waited for ever (no record, estimator
       busy, every later request dropped, a disable never leaving DRAINING, BIST refused).
     - The walker keeps a second finished time behind the one on its outputs, so a
       completion on any path waits for the take. Times leave in mark order, and the walk
       pauses at a mark ahead while an older backward read runs.
   * - False late flag after a silence
     - The window readers judged the first word live only while the replay had yet to read
       it. After a silence the replay reads up to four entries ahead, far ahead of the
       sample's east time, so an on-time record left with late 1 and lead 0.
     - Both readers count the samples written after the first word (modulo 480) when the
       first read is granted. A count below 252 means the word was overwritten.
   * - Clustered bursts
     - ``est_queue`` held one entry per carrier. With 480 samples of one carrier in
       consecutive cycles, stage 1 waited for port A until the run ended and the second
       request found the entry full and was dropped.
     - Three entries per carrier, served in request order within the carrier and by oldest
       marked time across carriers. The specification's Record deadline gives the bound and
       the stream shape that it does not cover.
   * - Pass-through 3,841
     - ``west_in`` stamped arrival with ``now`` after the capture edge, and the anchor wait
       counted 3,840 edges from the capture.
     - The stamp is ``now - 1`` and the anchor launches one cycle earlier, so the sample on
       the west pins in cycle t is on the east pins in cycle t + 3,840, and leads stay exact.
   * - Record read racing a swap
     - ``regs`` decided ``record_beyond`` in its decode cycle from the readable bank then,
       while ``rec_out`` chose the bank when it issued the read.
     - ``rec_out`` compares the index with the count of the bank that it reads, in the
       cycle of the read.
   * - BIST start held over a reset
     - The start synchronizer and ``start_previous`` reset to 0, so a level held over
       ``rst_n`` read as a rising edge.
     - Both reset to 1.

Tests
-----

Every test runs in the bench of this commit (verification chapter, Queue segments, Record
read racing a swap and BIST start held over a reset). The pass-through is measured from the
cycle in which a sample is on the west pins, in every vector run. ``signoff run --only
design,bench`` gave these results:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL under the bench
     - Result
   * - 81db7d1
     - bench 1 of 12 runs pass (``idle``); every run with traffic fails on "appeared east
       after 3841 cycles"
   * - 81db7d1 with only the pass-through mend
     - 9 of 12 runs pass. ``ahb`` fails on record 0 read 7 cycles before the slot flag
       returning the older record of bank 0. ``mbist`` fails on "STATUS 00020000 after
       rst_n held 4 cycles with mbist_start high". ``corners`` fails 15 times: carrier 0
       sent 5 records where 8 were expected, with QUEUE_DROP 1 to 3 and STATUS 0x000101fe
       (lost marked time); carrier 4's record left with lead 0 and late 1 where its lead was
       1,424 (false late flag); carrier 6 sent 6 records where 7 were expected (clustered
       bursts).
   * - 44b6e2b and c80552c
     - bench 16 of 16; figures ``burst_cycles`` 95, ``record_lead_cycles`` 792,
       ``delay_cycles`` 3,840, ``record_latency_cycles`` 2,448

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of 44b6e2b passed all five
checks. The mutants draw left five survivors: 0 and 17 (all) of the earlier draws, 104 (control,
the earlier 102 and 103 on another ring), and two new ones, 15 (all, stage 1's live check stuck
off, since stage 3's reader checks the same word later) and 90 (control, the walker's discard of
its oldest finished time). A ``corners`` segment whose window spans a wrapped age now kills 15,
104 was proved equivalent again for the changed reader, and 90 has no test, since it is reached
only after a dropped request (`bench_survivors2 <bench_survivors2.rst>`_). The planted fault
``bank_read_beyond_count`` follows the count decision into ``rec_out``, and ``signoff run
--only faults`` passed 2 of 2 with it.

Review
------

A review of the change, from the requirements, the plan and the changed chapters, worked cases
through the walker's two slots, the queue's slots and sweep, the live count, the time
convention, the racing read and the BIST edge, in part with simulations outside the repository,
and found no fault of the RTL. It found that the Record deadline bound counted 480 cycles for
stage 1's stall on a run, where the walker's catch-up makes it up to about 705, and that the
lead with a run used the old request latency (review table, V1 and V2). The specification now
shows the bound only for runs of up to 322 samples and lists the rest as a shortfall.

Synthesis and timing path
-------------------------

Synthesis of 44b6e2b gave 163,637 synthesized cells (79,543 logic cells, 16,125 flip-flops),
against 153,627 for 81db7d1 in the same flow, and 59.40% utilization after placement. The
clock-tree stage then read -0.664 ns at the slow corner on 14 endpoints, the worst from
``u_est.u_queue.carriers[0].oldest`` to ``u_est.head_window`` through the slot addition, the
three-slot field select, the scan's carrier select, the time subtraction, the pick and a second
carrier select. That run was stopped in global route. Commit c80552c keeps stage 1's next slot
in a register of its own and registers the leading carrier's window with its time, and the bench
gave the same figures. Its synthesis gave 165,197 cells (80,344 logic cells, 16,150 flip-flops),
and the clock-tree stage read -0.021 ns on 5 endpoints.

Layout
------

The repaired RTL went through the flow from synthesis as `route_10 <route_10.rst>`_, and the
sign-off command's full run on its final database, signoff_9, ended SIGNOFF FAIL with 28 checks
passed. Setup and hold were met in every mode at every corner, and ``gatesim``, ``equiv``,
``rtl``, ``lvs`` and ``power`` passed. ``clocks`` failed on port-register skew and ``drc`` on the
Metal2 global density, both from stages after the ECO rounds (route_10), and ``record`` on a
stale pending row. The ECO, hold and closing stages are generic stages of the flow and ran on
the new layout, so no ECO script or patch written for route_9 is left unused.
