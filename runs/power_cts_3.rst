Power after the tree with the estimator gated by its work
=========================================================

power_cts_2 showed that ``u_gate_est`` drew almost as much with two carriers as at full load,
because ``clk_ctl`` opened it whenever any carrier was on. Commit 00e2e3e opens it only for a
request on its way into the queue or a burst held by the estimator, as the specification's
Clocking section now states, and keeps the queue's sweep on the free clock so that every
record leaves in the same cycle as before. Commit 4fe7c43 stops the west port registers from
loading I and Q for carriers that are off, which the channelizer keeps sending (the
``two_carriers`` run has 22,929 west words and 6,106 accepted samples). Commit 26bc9c3 then
gave the queue a copy of the sweep on the estimator's own clock, after the first dry run
showed a new near-critical path.

Both were measured as dry runs on the tree stage of this flow, ``make THREADS=3 cts`` and then
``make check-power CHECK_DB=build/sukkur_bde/6_cts.odb CHECK_SPEF=`` and ``make
power-domains`` on the same database, on commit d492996 (the RTL freeze 5912d63 with today's
flow), on 4fe7c43 and on 26bc9c3. Parasitics are estimated from placement, so these are not
the target's figures. From the check's log on 26bc9c3::

   two   two_carriers.saif    standard cells   26.415 mW (sequential 6.484, combinational 2.374, clock 17.559), macros 1.104 mW
   FAIL   two/full 46.8% (at most 40%)
   PASS   idle/full 13.0% (at most 15%)

.. list-table:: Standard-cell power
   :header-rows: 1

   * - run
     - d492996
     - 4fe7c43
     - 26bc9c3
   * - ``workload`` (full load)
     - 60.694 mW
     - 57.388 mW
     - 56.422 mW
   * - ``two_carriers``
     - 31.613 mW (52.1%)
     - 27.137 mW (47.3%)
     - 26.415 mW (46.8%)
   * - ``idle``
     - 6.826 mW (11.2%)
     - 7.364 mW (12.8%)
     - 7.342 mW (13.0%)

.. list-table:: Power by root gate, macros included (mW, full / two carriers / idle)
   :header-rows: 1

   * - domain
     - d492996
     - 26bc9c3
   * - free ``clk``
     - 5.970 / 5.944 / 6.003
     - 6.722 / 6.587 / 6.567
   * - eight ring gates together
     - 24.452 / 7.007 / 0.056
     - 24.621 / 7.052 / 0.056
   * - ``u_gate_front``
     - 13.735 / 6.672 / 0.108
     - 13.661 / 6.579 / 0.041
   * - ``u_gate_est``
     - 8.203 / 6.779 / 0.024
     - 2.946 / 0.936 / 0.024
   * - ``u_gate_chain``
     - 6.958 / 3.342 / 0.009
     - 7.147 / 3.475 / 0.008
   * - ``u_gate_east``
     - 0.482 / 0.270 / 0.001
     - 0.482 / 0.270 / 0.001
   * - ``hclk``
     - 0.228 / 0.228 / 0.229
     - 0.239 / 0.239 / 0.239
   * - logic outside clock nets
     - 6.259 / 2.466 / 0.407
     - 6.196 / 2.374 / 0.416

The estimator's gate is open in 5.7% of the two-carrier run's cycles from 40 us on and in 14%
of the full-load run's, so its domain fell by 5.84 mW with two carriers and by 5.26 mW at full
load. Its tree above the synthesized gates drew 5.04 mW in both runs before, and now draws
0.74 mW at full load and 0.30 mW with two carriers. The west port flops fell from 0.145 to
0.091 mW with two carriers and from 0.166 to 0.080 mW idle.

The rest moved the other way for a reason outside the RTL. The new netlists placed
differently and the tree came out deeper, with a register insertion delay at the slow corner
of 4.435 ns on average and 4.865 ns at most on 26bc9c3 (4.445 and 5.005 ns on 4fe7c43)
against 4.305 and 4.747 ns before. The trees above the synthesized gates grew, the free one
from 288 to 331 cells and from 4.78 to 5.46 mW. Outside the estimator this adds 0.93 mW at
full load, 0.80 mW with two carriers and 0.69 mW idle. With the trees of d492996 the ratios
would be about 46.2% and 12.0%. Idle rises against full load in either case, because full
load itself falls by the estimator's saving.

The two-carrier budget is still missed by about 7 points. With full load near 55.5 mW, a
saving that is the same in both runs must reach about 5.7 mW to bring two carriers to 40%.
What remains with two carriers is mostly clock that runs regardless of traffic: the trees
above the synthesized gates draw 5.46 mW on the free clock, 2.67 mW on ``clk_front``,
1.53 mW on ``clk_chain`` and 0.5 to 1.2 mW in each ring that is on. The front end and chain
stages already load only on valid words of open carriers, so further enables there cut full
load by more than two carriers and raise the ratio.

The changes leave the ports as they were. The bench, built on RTL with a monitor that logs
every change of an output port, gave identical logs for all twelve runs on d492996, 4fe7c43
and 26bc9c3. On 4fe7c43 the path from ``sweep`` on the free clock through the queue's scan
logic to ``head_window`` met by only 0.004 ns at the tree stage, because it launched on the
free tree 0.47 ns after the estimator's tree captured. 26bc9c3 loads a copy of the sweep in
the queue, and that path is no longer among the worst.

.. list-table:: Timing and size at the tree stage (slow corner for setup)
   :header-rows: 1

   * - commit
     - setup WNS
     - setup TNS
     - hold slow / fast
     - logic cells
   * - d492996
     - -0.047 ns (5)
     - -0.091 ns
     - +0.025 / +0.020 ns
     - 64,874
   * - 4fe7c43
     - -0.027 ns (2)
     - -0.036 ns
     - +0.029 / +0.029 ns
     - 64,822
   * - 26bc9c3
     - -0.073 ns (3)
     - -0.104 ns
     - +0.032 / +0.029 ns
     - 64,876

The worst setup path of 26bc9c3 runs from ``u_ring_wr`` state to an occupancy register, logic
that neither commit touched, and the same start point met by 0.009 ns on d492996, so the
spread of -0.027 to -0.073 ns is placement noise of near-critical paths. The check has not
run on a routed netlist of these commits.
