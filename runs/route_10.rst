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

Sign-off (signoff_9)
--------------------

``make signoff``'s steps at commit 5e086b0: ``make views-models`` and ``make views-commit
VIEWS_RUN=route_10`` (the committed views), then ``signoff run signoff/sukkur_bde.toml -j 10
--record`` beside ``make own-checks``, ``make views-power`` and ``make check-views``. The
sign-off run took 5,529 s, 5,420 of them in ``drc``.

.. code-block:: text

   FAIL  clocks       30 of 32 items passed, 660 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.87508 ns (at most 0.5), mbist_done_reg/CLK at 5.155, mean 6.03; 20 of 134 port registers over
           fail port_skew/mbist/slow_1p08V_125C/clk: 0.87508 ns (at most 0.5), mbist_done_reg/CLK at 5.155, mean 6.03; 20 of 134 port registers over
   FAIL  drc          3 of 4 items passed, 5420 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1655.64, 827.82) in sukkur_bde
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sukkur_bde:record: remove the row
   SIGNOFF FAIL sukkur_bde (not signed off): 28 passed; failed: drc, clocks, record; open: size; not applicable: frozen, levels

Setup slack at the slow corner was +0.0587 ns in func and mbist and +0.266 ns in shift and
capture, and hold slack +0.0498 / +0.0379 / +0.0331 ns at the slow, typical and fast corners.
Full-load power read 46.756 mW. The own checks passed (idle 7.0% and two carriers 36.7% of full
load, 98.5% of flops gated, scan shift through 8 chains), and so did the view check.

The closing stage found 25 port registers outside its 0.47 ns window. It moved 2 late
``east_rec_data`` registers up a level and left 18 more 0.55 to 0.59 ns late, because the net
above their leaf buffer already drives 8 loads, and it gave the 5 early ones one
``sg13g2_buf_4`` each, which left ``mbist_done`` and ``mbist_fail`` 0.875 ns early. The fill
stage put 16.4% of the die in Metal2 fill, where 38.7% was free, and the global Metal2 density
came to 34.504%, 27,217 um2 short of 35%. Both stay open in ``signoff/pending``. Neither was
run again.
