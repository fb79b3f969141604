Flow run route_7: the fixed RTL (81db7d1) with the south strip blocked
=====================================================================

Flow of commit 99361b7 in an empty build folder on a new machine: ``make cts`` for the
stages up to the tree, then ``make grt``, ``make route`` and ``make gds`` one after another.
Four threads for every stage but detailed routing and the ECO, which have twelve. The run
started on the flow of route_6, which stopped in global route, and the cause was found on
its tree database before the change below.

Cause of route_6's stop
-----------------------

A probe routed route_6's tree database as the global-route stage does and reported the paths
with their clock arrivals. The worst setup path (-6.109 ns, ``u_est.u_cordic.run[1]_reg`` to
``u_est.u_cordic.x[11]_reg``) had no long logic. It had three weak drivers on nets of 0.24 pF
(slews of 3 ns on an ``a21oi_1`` and a ``nand3_1``), where placement's estimate of the same
nets was 0.08 pF::

   2    0.241    3.086    2.281   11.939 ^ _213889_/Y (sg13g2_a21oi_1)
   1    0.235    3.175    2.430   17.745 v _213940_/Y (sg13g2_nand3_1)

The router's guides for ``_129789_`` (pins at x 268 to 288 um, y 274 to 701 um, 446 um of
half-perimeter) ran east on Metal5 to x 856 um and back: 2,160 um. A count over all guides
found 161 nets routed more than twice their half-perimeter plus 100 um, most of them with
pins between x 160 and 430 um and y 200 and 720 um, the area of the two record banks. The
banks are 784 um wide at the west core edge, with a 120 um channel between them, and no
vertical wire crosses a bank below Metal5. Logic south of bank 0, in the channel and north of
bank 1 can reach each other only round the banks' east end. Route_6's placer put 184
registers of the estimator's CORDIC in the strip south of bank 0, with the rest of the CORDIC
in the channel and north of bank 1, and nothing else in that strip. Its clock nets took the
same detours (``clknet_leaf_0_clk_est`` 245 um of half-perimeter, 1,483 um routed), which gave
the hold misses on the scan inputs of the estimator.

Change
------

A hard placement blockage covers the strip south of bank 0, from the core's west edge to 10 um
east of the bank and from 15 um above the south core edge to the bank. The 15 um band keeps
the south pins' port buffers beside their pins (a blockage down to the core edge left 16 of
them unplaced, DPL-0036). The die, the macros, the pins and the taps are unchanged.

After the change the placer put no register in the strip, and the CORDIC sits north of bank 1
with the rest of the estimator (registers in each area, route_6 from its tree database and
route_7 from its placed one):

.. list-table::
   :header-rows: 1

   * - area
     - route_6
     - route_7
   * - south of bank 0
     - 184 CORDIC, cell area 18,739 um2
     - none, 192 um2 (port buffers)
   * - banks' channel
     - both bank wrappers (274), 60 estimator, 28 ``u_regs``
     - both bank wrappers (274), 52 ``u_regs``
   * - north of bank 1, x < 800 um, y < 900 um
     - 1,100 estimator (912 unique-word lanes)
     - 1,054 estimator (215 CORDIC, 436 unique-word lanes)

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_6
     - route_7
   * - slow-corner clk setup / hold after the tree
     - -0.072 ns / +0.025 ns
     - +0.001 ns / +0.034 ns
   * - nets routed over twice their half-perimeter plus 100 um, first route
     - 161
     - 96
   * - slow-corner clk setup from the first route, before repair
     - -6.109 ns (728 endpoints)
     - -1.732 ns (681 endpoints)
   * - slow / fast clk hold from the first route, before repair
     - -1.795 / -1.251 ns
     - -0.518 / -0.253 ns
   * - hold cells inserted in the stage
     - 857 endpoints short, then GRT-0232
     - 59, 56 and 1
   * - end of stage, slow-corner clk setup / hold
     - not reached
     - -0.005 ns (3) / -0.017 ns (2); fast hold -0.023 ns (1)

The remaining detours are nets between the banks' channel and the area north of bank 1
(the ``east_rec_data`` and ``mem_wdata`` registers sit in the channel beside the banks' data
pins) and the BIST compare nets of rings 3 and 7, which reach the pair's 80 um channel from
its west mouth. The first route before repair reads -1.73 ns, inside the range of the runs
that closed (cts_grt_1: -0.86 ns setup and -0.92 ns hold before repair).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 78 s
     - 74,760 logic cells, 15,131 flip-flops, 707 clock gates
   * - floorplan, power grid, global placement
     - 63 s
     - starting utilization 55.87%
   * - placement
     - 198 s
     - 95,923 cells, 57.35%, clk -0.166 ns (84)
   * - clock tree
     - 728 s
     - clk +0.001 ns, hold +0.034 / +0.022 ns
   * - global route
     - 524 s
     - no overflow, figures above
   * - detailed route
     - 1,794 s
     - 0 violations (35,159, 11,404, 10,208, 117, 0), two antenna rounds to 0
   * - extraction for ECO round 1
     - 318 s
     - setup -1.705 ns (34), hold -0.384 / -0.226 / -0.143 ns slow / typical / fast
   * - ECO round 1
     - 1,072 s
     - 22 buffers for 15 slew misses, 21 buffers and 36 upsized cells for setup, 101 hold
       cells, 12 diodes, 0 violations after routing
   * - extraction for ECO round 2
     - 279 s
     - setup -0.057 ns (3), hold -0.056 / -0.027 / -0.007 ns
   * - ECO round 2
     - 1,263 s
     - 4 buffers for slew, 15 for setup, 182 hold cells, 4 diodes
   * - extraction for the hold stage
     - 255 s
     - setup +0.073 ns, hold +0.037 / +0.046 / +0.017 ns
   * - hold stage
     - 476 s
     - one delay cell (``u_ring1.u_walker.back_mark[4]_reg/SCD``, +0.017 ns), fast hold
       +0.049 ns on the stage's own estimate
   * - final database, GDS, metal fill
     - 86 s, 12 s, 498 s
     - 105,042 cells and 169,699 fill cells, 62.75% utilization, 0 router and antenna
       violations

The flow took 7,644 s of stage time from synthesis to the filled GDS, against 16,382 s for
route_5 on the earlier machine. The extraction figures are the sign-off command's own
(``parasitics`` check), which the ECO rounds and the hold stage read. After ECO round 2 setup
stands at +0.073 ns, where route_5 reached +0.017 ns, so the ECO's 0.10 ns aim was not fully
reached. The final stage's report, which uses OpenROAD's extraction and not the sign-off
command's, reads fast-corner hold -0.006 ns on one endpoint and setup +0.347 ns at the slow
corner.
