Power by clock domain after the tree, frozen RTL
================================================

``make check-power CHECK_DB=build/sukkur_bde/6_cts.odb CHECK_SPEF=`` and ``make
power-domains`` with the same database, on the tree stage of the frozen RTL (commit ce737c3,
flow of commit d2131a0). The parasitics are estimated from placement, so these are dry runs of
the check and not the target's figures, which need the routed netlist. Activity is the bench's
on that netlist from 40 us to the end of each run, at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - of which clock
     - against full load
     - budget
   * - ``workload`` (full load)
     - 62.756 mW
     - 39.037 mW
     - 100%
     -
   * - ``two_carriers``
     - 33.222 mW
     - 23.261 mW
     - 52.9%
     - at most 40%
   * - ``idle``
     - 7.275 mW
     - 5.688 mW
     - 11.6%
     - at most 15%

The chain gate of commit ce737c3 brought idle from 16.7% (own_checks_1) to 11.6%, inside its
budget. Two carriers stays well over. ``scripts/power_domains.tcl`` splits the power by the
root gate above each cell's clock pin. Cells whose clock pin is not reached from a clock net
(the combinational logic) form one line of their own, and the macros count in the domain of
their clock.

.. list-table::
   :header-rows: 1

   * - domain
     - full (mW)
     - two carriers (mW)
     - idle (mW)
   * - free ``clk``, above the root gates
     - 6.567
     - 6.540
     - 6.599
   * - eight ring gates together
     - 25.021
     - 7.282
     - 0.060
   * - ``u_gate_front``
     - 14.098
     - 7.008
     - 0.104
   * - ``u_gate_est``
     - 8.534
     - 7.119
     - 0.024
   * - ``u_gate_chain``
     - 7.174
     - 3.494
     - 0.009
   * - ``u_gate_east``
     - 0.487
     - 0.274
     - 0.001
   * - ``hclk``
     - 0.243
     - 0.243
     - 0.243
   * - logic outside clock nets
     - 6.224
     - 2.359
     - 0.245

Three parts keep two carriers high. The estimator's gate opens whenever a carrier is on, so
its tree runs almost as much for two carriers (7.1 mW) as for eight (8.5 mW), although it
holds a quarter of the bursts. The front end and the chain stages run at half their full-load
power for a quarter of the traffic. The free clock draws 6.5 mW in every run. Its tree holds
516 ``sg13g2_buf_16``, most of them delay that balances the 129 flip-flops of ``clk_ctl``, the
263 of ``u_regs``, the record output and 37 inferred clock gates against the 4.2 ns insertion
delay of the gated trees.

Meeting 40% needs about 8 mW less in the two-carrier run. The changes that follow from the
table are an estimator gate opened by queue activity rather than by any carrier, enables per
carrier in the front end's shared stages, and a smaller free tree (fewer balancing buffers
through a shorter insertion delay, or smaller buffers). Each is an RTL or clock-tree change
after freeze, so none was made in this pass. The check has not yet run on the routed netlist.
