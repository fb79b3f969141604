RTL fix 3: window reads ahead of the walker, stage 1 passing over a carrier in a run
====================================================================================

After `rtl_fix_2 <rtl_fix_2.rst>`_ every request of a west-rule stream got its record only for
runs of one carrier of up to 322 samples in consecutive cycles (design review V1). Two RTL
commits change how the estimator meets such runs. Neither changes a port of the block or a
clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Cause
     - Change
   * - 9c2ce6b
     - ``ring_mem`` gave the lag walker port A ahead of stage 1's window reads. After a run of
       L samples the walker catches up on port A, so a window that ended at sample j of the
       run waited up to 2L - j cycles for its first read, about 705 for a run of 480.
     - Stage 1's window reads take port A ahead of the walker, and the walker reads on port
       B while writes or a window read take port A.
   * - 744e944
     - With eight carriers sending runs of 480 in turn, each carrier's second window ends
       early in its next run. Stage 1 took that burst at once and then waited on port A for
       the rest of the run, about 450 cycles, so the queues filled.
     - Each ring raises ``ring_running`` after two sample writes in consecutive cycles, and
       the queue's sweep passes over that carrier. The west port gives a run to one carrier
       at a time, so stage 1 serves another carrier meanwhile.

Stream simulations
------------------

These ran on a scratch copy of the bench with probes of the queue and the rings, outside the
repository, with the same west words on the RTL before and after each commit.

.. list-table::
   :header-rows: 1

   * - Stream
     - c80552c
     - 9c2ce6b
     - 744e944
   * - One carrier: 200 noise samples, a silence, 480 samples in consecutive cycles holding
       bursts A and B (design review V1), with and without a run of 480 samples 3,840 cycles
       earlier
     - A's first window read 468 cycles after stage 1 took A, record lead 2,593
     - first read 3 cycles after the take, lead 3,058, both records
     - same as 9c2ce6b
   * - Eight carriers, runs of 480 in turn every 480 cycles, 20 periods (78,800 cycles)
     - 251 records, 40 requests dropped
     - 251 records, 40 dropped
     - 291 records, none dropped
   * - Four random eight-carrier streams of 59,000 to 99,000 cycles
     - 
     - 179, 198, 193 and 192 records, none dropped
     - the same records

The design review of the change found four faults (W1 to W4 in the design review chapter). W1
is serious: the sweep reads ``ring_running`` only in the carrier's scan cycle, so clusters
written in seven of every eight cycles with the free cycle just before that scan cycle are not
passed over, and eight carriers sending such clusters of 440 samples in turn dropped 23
requests on 744e944 while keeping the port rule. The review also reproduced the shortfall that
the specification states, a run started just after stage 1 has taken its carrier's burst.
Both stay open (specification, Record deadline). W3 and W4 were corrections of the documents.

Bench
-----

Two checks were added to ``corners`` (verification chapter, Queue segments and Runs in turn):
the clustered segment's first record must leave within 375 cycles of the cluster's last sample
(298 on 744e944, 776 with the port A order of c80552c restored by hand), and a segment of runs
of 480 in turn on all eight carriers for four periods must give all 64 records with the
model's leads and late flags. On 9c2ce6b that segment fails with 39 misses (first windows
late, estimates of overwritten windows), though it drops no request.

``signoff run signoff/sukkur_bde.toml --only design,bench`` passed 16 of 16 on 744e944 and on
the merged bench, with burst 87, lead 858, delay 3,840 and latency 2,428 cycles (95, 792,
3,840 and 2,448 on c80552c). Synthesis of 744e944 gives 165,493 cells, 80,441 of them logic
(``reports/synth_cells.txt``).

Not run or not shown
--------------------

The stream simulations are not in the repository, and the bench holds none of the review's
streams that still drop a request. The bench's port model for the first record after an empty
estimator still serves the walker ahead of stage 1 (verification chapter). On 744e944 stage 3
read the wrapped-age segment's window before its extra sample too, so that segment no longer
failed with stage 1's live check stuck off. The extra sample now comes 100 cycles after the
run, between the two stages' first reads (about 80 cycles from each), and the mutant applied by
hand fails ``corners`` again (verification chapter, Overwritten window with a wrapped age).
