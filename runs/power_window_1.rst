Power check averaged over each run's window
===========================================

The power check used to average every run from 40 us of simulation time to its end. The last
3,904 cycles of ``workload`` carry no west input while the delay line drains east, so full
load came out low and both ratios high. ``two_carriers`` was averaged across its change-over,
with four carriers enabled and then two of them draining, and across its own input-free tail.
Commit b567e7f gives each run a window of run cycles in which it is in its load, as the
verification chapter (Activity windows) derives them, and fails on a window outside its run or
on activity whose length differs from its window.

Both versions of the check ran on the same tree-stage database, ``6_cts.odb`` of the frozen
RTL (commit 26bc9c3) with the flow of commit 5b327de, through ``make check-power
CHECK_SPEF=``. The old check ran from a copy of commit 7aa98c6 and the new one from b567e7f.
Parasitics are estimated from placement, so these are dry runs and not the target's figures.
The old check gave the same figures as power_cts_4 on that database. From the new check's
log::

   workload.saif: 137.14 us in cycles 1901:17672, 295716 of 295716 cell pins with activity
   two_carriers.saif: 91.45 us in cycles 1900:7157 17670:22929, 295716 of 295716 cell pins with activity
   idle.saif: 57.08 us in cycles 1436:8000, 295716 of 295716 cell pins with activity
   full  workload.saif      standard cells   59.455 mW (sequential 19.273, combinational 7.738, clock 32.445), macros 6.099 mW
   two   two_carriers.saif  standard cells   21.848 mW (sequential 6.501, combinational 2.505, clock 12.842), macros 0.734 mW
   idle  idle.saif          standard cells    3.142 mW (sequential 1.109, combinational 0.419, clock 1.613), macros 0.018 mW
   PASS   two/full 36.7% (at most 40%)
   PASS   idle/full 5.3% (at most 15%)

.. list-table:: Standard-cell power at the slow corner
   :header-rows: 1

   * - run
     - from 40 us to the end (7aa98c6)
     - over its window (b567e7f)
   * - ``workload`` (full load)
     - 52.197 mW
     - 59.455 mW
   * - ``two_carriers``
     - 22.212 mW (42.6%)
     - 21.848 mW (36.7%)
   * - ``idle``
     - 3.141 mW (6.0%)
     - 3.142 mW (5.3%)

Full load rose by 7.26 mW, 2.99 mW of it in the clock nets and 2.73 mW in the flip-flops.
Idle moved by 1 uW, because its stream does not change and the old average held only about
110 cycles without input at its end. Two carriers fell by 0.36 mW. We have not split that
up. The window leaves out the change-over and drain, which draw more than two carriers, and
the tail without input, which draws less. The ratios therefore move mostly through full
load, and two carriers now meet the budget on this dry run.

Every one of the eight recordings passed the bench on the netlist. The new failures were
each seen once, as ``tests/cases/power_bad`` lists. The workload's activity given as idle's
stops at ``POWER CHECK FAILED: build/chk/power/workload.saif lasts 137144616 ps, the window of
idle 57080544 ps (6564 cycles)``, and with ``POWER_IDLE_WINDOW=1901:17672`` the same file
passes that test and fails the budget at 100.0%, as before. An idle window of 1436:8100, run
from a copy of b567e7f, stops at ``POWER CHECK FAILED: window 1436:8100 of idle lies outside
the run's 8000 cycles``.

Not run: the check on a routed database with extracted parasitics, and ``make
power-domains`` with the new activity.
