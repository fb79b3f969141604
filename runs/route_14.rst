route_14: the RTL of rtl_fix_5 and the clock tree of clock_power_3
===================================================================

``make final`` from synthesis at RTL commit 665c6a6 (`rtl_fix_5 <rtl_fix_5.rst>`_) in an empty
build folder, with the tree settings of `clock_power_3 <clock_power_3.rst>`_ (200 um buffer step,
synthesized gates clustered by eight, fanout split). Thread counts are the Makefile's (4, and 12
for routing and the ECO stages). Three flow changes came with it, before the stages that read
them ran:

- The ECO rounds, the hold stage and the closing stage read the SDC again after each extraction
  (commit 0aaf27c), as the fast-corner hold stage did since route_13, so that their port
  budgets count from the extracted clock arrivals.
- ``parasitics.sh`` hands the extraction to ``parasitics_db.sh`` (commit 4731c35), which held
  the same lines.
- A setup stage (``make sizing``, ``flow/scripts/setup_size.tcl``, commits 02cbd08 to the last
  fix of that script) after the fast-corner hold stage, added during this run (below).

Stages
------

.. list-table:: Stages (clk at the slow corner; hold at slow / typical / fast where read)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - synthesis to placement
     - 120 + 12 + 6 + 57 + 269
     - 177,843 synthesized cells, 59.25% at the floorplan; 109,870 placed cells at 60.95%,
       setup -0.238 ns (100) on placement estimates
   * - clock tree
     - 914
     - setup -0.003 ns (3), hold +0.027 / +0.019 ns (slow / fast); register arrivals 4.530 to
       5.988 ns at the slow corner; no design-rule miss
   * - global route
     - 2,728
     - no overflow (Metal2 49.5%, Metal3 46.7%); before repair -5.948 ns (1,220) on global-route
       estimates, after it -0.011 ns (2), hold +0.008 ns slow and fast
   * - detailed route
     - 2,170
     - 0 violations; sign-off's extraction (454 s): setup -1.140 ns (108), hold -0.771 /
       -0.426 / -0.219 ns
   * - ECO round 1
     - 2,017
     - 290 clock buffers for 130 nets with slow clock pins, 96 buffers for design-rule misses,
       1,217 cells changed; sign-off's extraction of its result (465 s): setup -0.416 ns (40),
       hold -0.132 / -0.044 / -0.044 ns
   * - ECO round 2
     - 1,884
     - sign-off's extraction of its result (543 s): setup -0.514 ns (6), hold +0.034 / +0.007 /
       +0.002 ns
   * - hold stage
     - 1,101
     - 101 chained repair buffers removed, 1 channel clock buffer, 16 delay cells; setup
       -0.581 ns (15) on the stage's own view
   * - closing stage
     - 591 + 1,729
     - on the extraction of 8_hold setup -0.307 ns (13); 6 delay cells in front of early port
       registers' clock pins; sizing; setup +0.049 ns and hold +0.039 / +0.039 / +0.040 ns on
       the stage's own view
   * - fast-corner hold stage
     - 542 + 1,639
     - fast corner alone: hold +0.040 ns, one endpoint under 0.04 ns given a delay cell; slow
       corner alone: setup **-0.153 ns (11)**
   * - setup stage
     - 838
     - slow corner alone: setup -0.153 ns (11) before, -0.034 ns (1) after sizing 16 cells, 32
       nets routed again; fast corner alone after it: hold +0.041 ns
   * - final database, GDS, fill
     - 160, 24, 682
     - 120,434 cells at 64.00% utilization, 390 antenna diodes, 0 router and 0 antenna
       violations (``reports/final_summary.txt``)

Setup after the closing stage
-----------------------------

The closing stage times three corners in one session and reported, after its sizing, setup
+0.049 ns at the slow corner. The fast-corner hold stage's slow session, which times the slow
corner alone on the sign-off command's extraction of the closing stage's result, read
-0.153 ns on 11 endpoints::

   u_est.u_cordic.angle_uw[9]_reg/D     13.328   13.482   -0.153 (VIOLATED)
   u_est.u_cordic.angle_uw[11]_reg/D    13.379   13.473   -0.094 (VIOLATED)
   u_est.u_cordic.angle_early[9]_reg/D  13.411   13.481   -0.070 (VIOLATED)
   east_rec_data[52]_reg/D              13.040   13.106   -0.065 (VIOLATED)

We did not find where the 0.2 ns between the two views comes from. On the hold stage's result
the worst cordic path starts at ``u_est.u_cordic.step[2]_reg``, whose clock arrives at
6.62 ns through ``clkbuf_3_0_1_clk_est`` (0.34 pF, 0.54 ns slew) and ``delaybuf_60_clk``, while
the capture register's clock arrives at 4.94 ns, so the path loses 1.7 ns to skew. The tree
stage had spread the registers' arrivals over 4.53 to 5.99 ns.

The setup stage (``flow/scripts/setup_size.tcl``, ``make sizing``) therefore sizes in a session
of the slow corner alone on that extraction, in the three settings of the test controls, with
a margin of 0.08 ns, and then checks the fast corner's hold alone. Its first two versions
crashed OpenROAD in ``repair_timing``: without a global route in the session the first resize
stopped in the global router's dirty-net callback (``GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``), and with one the buffer removal move stopped in its slew estimate
(``Resizer::estimateSlewsAfterBufferRemoval``). The committed script routes globally first and
skips buffer removal. It resized 16 cells and left one endpoint::

   0* | ... | -0.153 | ... | 17 | u_est.u_cordic.angle_uw\[9\]_reg/D
   final | 16 resized | -0.034 | ... | 2 | u_est.u_cordic.x\[14\]_reg/D

Sizing alone does not reach the last 34 ps, and no useful-skew or clock-branch repair was tried
on the launch branch, since another stage and another sign-off run would not have fitted in the
session.

Clock tree
----------

The tree of clock_power_3 went through the clock-tree stage with no fanout miss and a setup of
-0.003 ns on placement estimates. Routed and extracted, 130 clock nets had register clock pins
over the 150 ps slew limit at the typical corner, and ECO round 1 put 290 clock buffers in
(route_13's ECO log was not kept, so the number was not compared). The power of the finished
tree is not known here: it is measured by the sign-off run below.

Sign-off
--------

signoff_13, the sign-off command's full run on this final database with ``--record`` (-j 10),
was started at commit 00047cd (4274b45 with route_14's views added by ``make views-commit
VIEWS_RUN=route_14``) in a worktree of its own, because main took RTL 9992ff8 while it ran.
``make own-checks``, ``make views-power`` and ``make check-views`` ran beside it and passed. It ended
**SIGNOFF FAIL** after about 6,200 s (its longest check, ``drc``, 5,494 s): 28 checks
passed, ``slack`` and ``clocks`` failed and ``size`` is open. Its ``--record`` wrote 17
figures to ``runs/signoff.csv``, among them full-load power 48.317 mW, setup -0.023965 ns and
hold +0.040875 ns.

.. list-table:: signoff_13
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - **fail**, 76 of 78: setup -0.0240 ns at the slow corner in func and mbist,
       ``u_est.u_cordic.step[1]_reg/Q`` to ``u_est.u_cordic.x[14]_reg/D``, 1 of 35,068 endpoints;
       every other mode and corner met
   * - ``clocks``
     - **fail**, 30 of 32: ``hclk`` port skew 0.6214 ns against 0.6 in func and mbist at the slow
       corner (``ahb_hrdata[24]_reg/CLK`` at 2.11 ns, mean 1.488 ns, 8 of 83 port registers over)
   * - ``goals``
     - pass, 6 of 6: full-load power 48.317 mW against at most 50.4 mW
   * - ``size``
     - open: 86,330 cells without buffers and ties against 48,000 (``signoff/pending``)
   * - ``drc``, ``lvs``, ``antenna``, ``routing``
     - 3 of 3 with the kit's density rules, 11 of 11, 1 of 1, 6 of 6
   * - ``ir``, ``power``, ``electrical``
     - pass, 2 of 2, 4 of 4, 37 of 37
   * - ``gatesim``, ``equiv``, ``rtl``, ``faults``
     - 24 of 24, 6 of 6, 7 of 7, 2 of 2
   * - ``bench``, ``coverage``, ``mutants``
     - 16 of 16, 3 of 3, 2 of 2 (survivors 2, 15, 17, 90, 103, 110)
   * - other checks
     - lock, rebuilt, design, placement, structure, grid, crossings, macros, parasitics,
       corners, exceptions, constrained and sdc passed

The own power check on the final database reads 47.69 mW of standard cells at full load
(50.13 mW on route_13), 36.3% for two carriers and 7.0% idle.

The setup miss is the endpoint that the setup stage left at -0.034 ns on its own view. The
``hclk`` port skew is new: ECO round 1 put clock-slew buffers on the ``hclk`` leaf nets of the
``ahb_hrdata`` registers (``clknet_3_7__leaf__160032_`` and ``clknet_3_4__leaf__160032_``), and
the closing stage brings only ``clk``'s port registers toward the mean arrival, so nothing
moved them back. That account comes from the logs and the closing stage's script and was not
checked on the database.

Not done
--------

- The ``hclk`` port skew: the closing stage does not handle ``hclk``'s port registers.
- The cause of the closing stage's 0.2 ns of optimism against the slow corner timed alone.
- A repair of the last setup miss (-0.024 ns at sign-off) by the clock tree.

.. image:: route_14.png

The picture is the routed final database (``flow/scripts/image.py``, stage 9_final).
