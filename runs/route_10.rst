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
