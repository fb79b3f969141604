Power ratios on the routed netlist of the freeze 26bc9c3
=========================================================

``make check-power CHECK_DB=build/sukkur_bde/8_route.odb
CHECK_SPEF=build/sukkur_bde/eco_parasitics/parasitics/slow_1p08V_125C.spef`` on the detailed
route of route_3, before the ECO rounds, with the sign-off command's own extraction at the slow
corner (maximum RC) from the stage 8_extract. The check averages each run over its own window
(power_window_1). Every bench run passed on the routed netlist. From the check's log::

   full  workload.saif      standard cells   61.031 mW (sequential 19.300, combinational 8.209, clock 33.525), macros 6.099 mW
   two   two_carriers.saif  standard cells   22.500 mW (sequential 6.510, combinational 2.633, clock 13.357), macros 0.734 mW
   idle  idle.saif          standard cells    3.274 mW (sequential 1.109, combinational 0.379, clock 1.786), macros 0.018 mW
   PASS   two/full 36.9% (at most 40%)
   PASS   idle/full 5.4% (at most 15%)
   (routed netlist with extracted parasitics)
   POWER CHECK PASSED

.. list-table::
   :header-rows: 1

   * - database
     - full load
     - two carriers
     - idle
   * - eco_3 of 5912d63, flow extraction, 40 us to the end of each run
     - 61.510 mW
     - 32.065 mW (52.1%)
     - 6.879 mW (11.2%)
   * - tree stage of 26bc9c3, placement estimates, windows (power_window_1)
     - 59.455 mW
     - 21.848 mW (36.7%)
     - 3.142 mW (5.3%)
   * - detailed route of 26bc9c3, sign-off extraction, windows
     - 61.031 mW
     - 22.500 mW (36.9%)
     - 3.274 mW (5.4%)

The routed wires add about 3% to each run, so the ratios stay close to the tree stage's. Both
budgets are met on this netlist. The check has not yet run on the final database after the
ECO rounds, which ``make own-checks`` reads with the flow's own extraction (``9_final.spef``);
on 5912d63 the two rounds changed 656 of about 93,000 cells.
