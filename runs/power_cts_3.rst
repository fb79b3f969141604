Power after the tree with the estimator gated by its work
=========================================================

power_cts_2 showed that ``u_gate_est`` drew almost as much with two carriers as at full load,
because ``clk_ctl`` opened it whenever any carrier was on. Commit 00e2e3e opens it only for a
request on its way into the queue or a burst held by the estimator, as the specification's
Clocking section now states, and keeps the queue's sweep on the free clock so that every
record leaves in the same cycle as before. Commit 4fe7c43 stops the west port registers from
loading I and Q for carriers that are off, which the channelizer keeps sending (the
``two_carriers`` run has 22,929 west words and 6,106 accepted samples).

Both were measured as dry runs on the tree stage of this flow, ``make THREADS=3 cts`` and then
``make check-power CHECK_DB=build/sukkur_bde/6_cts.odb CHECK_SPEF=`` and ``make
power-domains`` on the same database, first on commit d492996 (the RTL freeze 5912d63 with
today's flow) and then on 4fe7c43. Parasitics are estimated from placement, so these are not
the target's figures. From the check's log::

   two   two_carriers.saif    standard cells   27.137 mW (sequential 6.504, combinational 2.498, clock 18.137), macros 1.104 mW
   FAIL   two/full 47.3% (at most 40%)
   PASS   idle/full 12.8% (at most 15%)

.. list-table:: Standard-cell power
   :header-rows: 1

   * - run
     - d492996 (mW)
     - 4fe7c43 (mW)
     - d492996 against full load
     - 4fe7c43 against full load
   * - ``workload`` (full load)
     - 60.694
     - 57.388
     - 100%
     - 100%
   * - ``two_carriers``
     - 31.613
     - 27.137
     - 52.1%
     - 47.3%
   * - ``idle``
     - 6.826
     - 7.364
     - 11.2%
     - 12.8%

.. list-table:: Power by root gate, macros included (mW, full / two carriers / idle)
   :header-rows: 1

   * - domain
     - d492996
     - 4fe7c43
   * - free ``clk``
     - 5.970 / 5.944 / 6.003
     - 6.725 / 6.594 / 6.574
   * - eight ring gates together
     - 24.452 / 7.007 / 0.056
     - 25.209 / 7.353 / 0.056
   * - ``u_gate_front``
     - 13.735 / 6.672 / 0.108
     - 13.993 / 6.866 / 0.040
   * - ``u_gate_est``
     - 8.203 / 6.779 / 0.024
     - 2.893 / 0.930 / 0.024
   * - ``u_gate_chain``
     - 6.958 / 3.342 / 0.009
     - 7.151 / 3.473 / 0.012
   * - ``u_gate_east``
     - 0.482 / 0.270 / 0.001
     - 0.480 / 0.270 / 0.001
   * - ``hclk``
     - 0.228 / 0.228 / 0.229
     - 0.247 / 0.247 / 0.248
   * - logic outside clock nets
     - 6.259 / 2.466 / 0.407
     - 6.277 / 2.498 / 0.420

The estimator's gate is open in 5.7% of the two-carrier run's cycles from 40 us on and in 14%
of the full-load run's, so its domain fell by 5.85 mW with two carriers and by 5.31 mW at full
load. Its tree above the synthesized gates drew 5.04 mW in both runs before, and now draws
0.71 mW at full load and 0.29 mW with two carriers. The west port flops fell from 0.145 to
0.089 mW with two carriers and from 0.166 to 0.077 mW idle.

The rest moved the other way for a reason outside the RTL. The new netlist placed
differently and the tree came out deeper, with a register insertion delay of 4.445 ns on
average and 5.005 ns at most against 4.305 and 4.747 ns before (slow corner). The trees
above the synthesized gates grew in every domain, the free one from 288 to 334 cells and
from 4.78 to 5.48 mW. Outside the estimator this adds 1.78 mW at full load, 1.38 mW with two
carriers and 0.70 mW idle. With the trees of d492996 the ratios would be about 46.3% and
12.0%. Idle rises against full load in either case, because full load itself falls by the
estimator's saving.

The two-carrier budget is still missed by about 7 points. With full load near 55.6 mW, a
saving that is the same in both runs must reach about 5.9 mW to bring two carriers to 40%.
What remains with two carriers is mostly clock that runs regardless of traffic: the trees
above the synthesized gates draw 5.48 mW on the free clock, 2.94 mW on ``clk_front``,
1.52 mW on ``clk_chain`` and about 1 mW in each ring that is on. The front end and chain
stages already load only on valid words of open carriers, so further enables there cut full
load by more than two carriers and raise the ratio.

Both changes leave the ports as they were. The bench, built on RTL with a monitor that logs
every change of an output port, gave identical logs for all twelve runs on d492996 and on
4fe7c43. At the tree stage the worst setup slack is -0.027 ns on 2 endpoints against -0.047 ns
on 5, and hold is +0.029 ns at both corners against +0.025 and +0.020 ns. The new path from
``sweep`` on the free clock to the queue's ``head_window`` meets by only 0.004 ns, because it
launches on the free tree 0.47 ns after the estimator's tree captures. Synthesis gives 64,822
logic cells against 64,874. The check has not run on a routed netlist of these commits.
