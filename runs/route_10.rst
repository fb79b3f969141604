route_10: the repaired RTL through the flow
===========================================

``make final`` from an empty build folder at commit c80552c (RTL of the repairs in
`rtl_fix_2 <rtl_fix_2.rst>`_), with the flow, constraints and outline of route_9 unchanged.
Every stage ran from synthesis, since the RTL changed. Thread counts are the Makefile's (4, and
12 for routing and the ECO stages). The machine also ran bench, mutants and CI jobs beside the
flow, so the times are longer than route_9's.

.. list-table:: Stages (clk at the slow corner, hold at slow / typical / fast where read)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - synthesis to placement
     - 104 + 11 + 6 + 56 + 273
     - 165,197 synthesized cells; 103,247 placed cells at 59.58%; setup -0.207 ns (50),
       ideal clocks
   * - clock tree
     - 1,096
     - setup -0.021 ns (5), hold +0.026 ns slow, placement estimates
   * - global route
     - 1,424
     - setup -0.135 ns (5), hold -0.296 ns slow (1) and -0.257 ns fast (14), no overflow
   * - detailed route
     - 2,308
     - 0 violations; sign-off's extraction (313 s): setup -1.630 ns (85), hold -0.420 /
       -0.199 / -0.107 ns
   * - ECO round 1
     - 1,386
     - sign-off's extraction of its result (355 s): setup -0.314 ns (8), hold -0.088 / -0.004 /
       -0.001 ns
   * - ECO round 2
     - 1,090
     - sign-off's extraction of its result (289 s): setup -0.002 ns (1), hold +0.050 / +0.037 /
       +0.015 ns
   * - hold stage
     - 977
     - 27 chained repair buffers removed, delay cells in front of the pins short of hold;
       sign-off's extraction of its result (329 s): setup -0.242 ns (4), hold +0.050 / +0.037 /
       +0.033 ns
   * - closing stage
     - 551
     - setup +0.065 ns, hold +0.050 / +0.037 / +0.033 ns on the stage's own view
   * - final database, GDS, fill
     - 113, 16, 628
     - 114,232 cells at 62.73% utilization, 360 antenna diodes, 0 router and 0 antenna
       violations (``reports/final_summary.txt``)

The ECO rounds, the hold stage and the closing stage are the flow's own stages, which route_9
ran on RTL 81db7d1, and they ran unchanged on this layout. No script or patch of an ECO or a
metal change written for route_9's database is left outside the flow.

.. image:: route_10.png
