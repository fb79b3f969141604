Power after the tree, estimator gate and ungated tree together
==============================================================

``make final`` on the frozen RTL (commit 26bc9c3) with the flow of commit 5b327de, which has
the ungated tree of clock_power_1, reached the tree stage in 1,405 s. ``make check-power
CHECK_DB=build/sukkur_bde/6_cts.odb CHECK_SPEF=`` and ``make power-domains`` then ran on that
database, as in power_cts_3 and clock_power_1. Parasitics are estimated from placement, so
these are dry runs and not the target's figures. From the check's log::

   full  workload.saif      standard cells   52.197 mW (sequential 16.541, combinational 6.205, clock 29.453), macros 5.603 mW
   two   two_carriers.saif  standard cells   22.212 mW (sequential 6.469, combinational 2.376, clock 13.368), macros 1.104 mW
   idle  idle.saif          standard cells    3.141 mW (sequential 1.111, combinational 0.417, clock 1.613), macros 0.021 mW
   FAIL   two/full 42.6% (at most 40%)
   PASS   idle/full 6.0% (at most 15%)

.. list-table:: Power by root gate, macros included (mW)
   :header-rows: 1

   * - domain
     - full
     - two carriers
     - idle
   * - free ``clk``
     - 2.486
     - 2.379
     - 2.366
   * - eight ring gates together
     - 24.620
     - 7.054
     - 0.056
   * - ``u_gate_front``
     - 13.661
     - 6.579
     - 0.041
   * - ``u_gate_chain``
     - 7.147
     - 3.475
     - 0.008
   * - ``u_gate_est``
     - 2.946
     - 0.936
     - 0.024
   * - ``u_gate_east``, ``u_gate_rec``, ``u_gate_bist``
     - 0.495
     - 0.279
     - 0.010
   * - ``hclk``
     - 0.239
     - 0.239
     - 0.239
   * - logic outside clock nets
     - 6.205
     - 2.377
     - 0.417

Every gated domain reads the same as in power_cts_3 to the microwatt, since synthesis and
placement are the same, and the free ``clk`` falls as in clock_power_1. The two changes add up:
two carriers at 42.6% and idle at 6.0%, against 52.1% and 11.2% before both.

Two carriers still miss by 2.6 points, about 1.4 mW at this full load. Most of the rest is in
the front end and the chains, which draw 48% of their full-load power with a quarter of the
traffic. Their registers load only on valid words of open carriers, so what remains is
mostly their trees above the synthesized gates, which run in every cycle in which any carrier
is on, and the balancing buffers that the tree builder puts inside the gated trees. The tree
stage's slack is -0.188 ns on 3 endpoints at the slow corner (``u_ring_wr`` occupancy logic),
with hold +0.023 ns slow and +0.028 ns fast; the same RTL with the older tree read -0.073 ns.
