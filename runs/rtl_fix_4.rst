RTL fix 4: held times that age into late, stage 1 on port B, a pass-over on shut-out cycles
=============================================================================================

After `rtl_fix_3 <rtl_fix_3.rst>`_ three faults were open at the ports: a window that spans a
silence of about 65,536 cycles left with late 0 and a wrong lead, the pass-over held back a lone
burst of a carrier that sends pairs of samples, and clusters written in seven of every eight
cycles could still fill the queue (design review W1 and W2). Three RTL commits change
``ring_walker``, ``ring_mem`` and ``est_queue``. No port of the block and no clock changes.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Cause
     - Change
   * - 247104a
     - The walker held the marked time without an age check until the queue took it at the
       window's end, and from then on every age was taken modulo 65,536. ``ring_running`` rose
       after any two writes in consecutive cycles and was read only in the carrier's scan
       cycle, so pairs held a lone burst back while a cluster with its free cycle just before
       the scan cycle was taken and held stage 1. A run that starts just after the take held
       stage 1 on port A for its whole length.
     - The walker compares every time it holds with ``now`` in each cycle (its output, the one
       behind it, the last walked sample and the sample before the last anchor) and reports a
       time older than 3,776 cycles as unknown, which the queue takes as late. A backward read
       counts the cycles it steps back. Stage 1's window reads take port B in cycles where
       writes hold port A, unless the replay or stage 3 has it, and return in issue order on the
       port A chain. ``ring_running`` counts six writes in eight cycles, and the queue holds
       back its offered burst while the flag is high.
   * - 10dc194
     - With stage 1 on port B, dense writes alone no longer hold it, yet a window followed by
       224 samples in six of every eight cycles waited about 300 cycles and left late
       (design review X1).
     - ``ring_running`` counts the cycles in which writes hold port A while the replay or
       stage 3 holds port B, and rises at four of eight.
   * - 5497edc
     - At placement ``ring_running_reg`` was the worst ``clk`` endpoint (-0.32 ns), behind the
       replay's late port B request and the count.
     - The history of shut-out cycles is registered before it is counted.

Stream simulations
------------------

These ran on a scratch replay testbench with probes of the queue, outside the repository, with
the same west words on the RTL before and after. A script compared every record's lead and late
flag with those due from the west stream, and all matched on 5497edc.

.. list-table::
   :header-rows: 1

   * - Stream
     - 744e944
     - 5497edc
   * - One carrier at 3.5 Msym/s, silences of 65,535, 65,536 and 61,440 cycles after samples
       50, 1,137 and 2,875, bursts from samples 300, 1,100, 1,900 and 2,700
     - burst from 1,100: late 0, lead 1,387
     - late 1, lead 0; two on time with lead 1,382, the last late as before
   * - The same with silences of 65,535 cycles after samples 1,095 (between the marked and the
       detection sample) and 2,909
     - late 0 with leads 1,388 and 1,387
     - late 1, lead 0, for both
   * - One carrier, pairs of samples every 8 cycles in phase with its scan cycle, 14 bursts
     - 7 records late
     - none late
   * - Eight carriers, clusters of 440 samples in seven of eight cycles in turn
     - 23 requests dropped, 71 records
     - none dropped, 94 records
   * - Eight carriers starting runs just after stage 1 takes their bursts
     - 1 request dropped, 78 records
     - none dropped, 79 records
   * - Eight carriers, runs of 480 in turn
     - none dropped, 101 records
     - none dropped, 101 records
   * - One carrier, a window and then 224 samples in six of eight cycles (X1)
     - late
     - taken 11 cycles after the request, late 0, lead 232
   * - Eight carriers, runs of 420 in turn that meet the replay of their runs 3,840 cycles
       before, each after a lone window end (X2)
     - 
     - no drop, 72 takes from 15 cycles before to 8 after the run's start, stays up to 1,137

Bench
-----

``corners`` has four new segments (verification chapter, Long silences in a window, Pairs of
samples, Clusters in seven of eight cycles), and ``corners`` fails on 744e944 with 60 misses, all
in them: records late 0 with lead 1,451 at a measured lead of -64,085, a pairs record 1,719 cycles
after its window's end, records held 199 and 200 cycles past their bound behind a cluster, and
``QUEUE_DROP`` 10 with ten records missing in the clusters in turn. The lone-burst latencies moved
by up to 14 cycles, so the estimator gate chains of ``irregular`` are placed with latencies
measured again on this RTL (with the old figures the run reached 7 of the 8 offsets it needs).

``signoff run signoff/sukkur_bde.toml --only design,bench`` passed 16 of 16 on 5497edc with the
merged bench, with burst 85, lead 881, delay 3,840 and latency 2,410 cycles (87, 858, 3,840 and
2,428 on 744e944). The service order check passes as strict as before on 5497edc. A run of
``--only design,bench,mutants`` on 10dc194 with the bench before the new segments passed the
mutant thresholds with survivors 0, 3, 15, 17, 90 and 103. Survivor 3 raises the walker's age
limit on its output from 3,776 to 4,032 cycles. A time that the queue takes at an age between
the two gets its late bit from the queue's own scan within eight cycles, long before the record
can leave, and an older one is flagged by both, so every record leaves with the same late flag
and lead. Survivor 15 silences stage 1's live check, which the
walker's age check now makes redundant under the port rule (verification chapter, Overwritten
window with a wrapped age).

Synthesis gives 175,334 cells, 85,179 of them logic and 16,343 flip-flops, against 165,493,
80,441 and 16,166 on 744e944, and the floorplan starts at 59.00% (57.95%). The cells were not
split by unit.

Not run or not shown
--------------------

The stream simulations are not in the repository. A run that starts just after stage 1 has
taken its carrier's burst still holds stage 1 in the cycles where it meets the replay of the
carrier's run of 3,840 cycles before (specification, Record deadline; design review X2). No
stream has made that drop a request, and no proof rules it out. The clusters segment of
``corners`` takes its cluster starts from the stream that dropped requests on 744e944, so it
depends on that RTL's timing: shifted by 0, 1 or 4 to 7 cycles it drops none there.
