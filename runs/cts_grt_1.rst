First clock tree and global route
=================================

``make cts`` and ``make grt`` on the 4-lane placement (commit a424f77's flow), 4 threads.
Timing is the flow's, with parasitics estimated from placement after the tree and from the
global route after that.

The tree follows the plan. The 13 root gates of ``clk_ctl`` sit on a 40 um circle around the
die centre with their enable registers beside them, and the tree builder put the trunk from
the south-west pin to a root buffer at (1644, 824) um. Each macro's clock pins hang on a
buffer chain from its own gate, with delay cells added until the macro leads its registers
by 1.0 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk`` insertion delay, 13,854 registers
     - 4.92 ns mean (4.37 to 5.43)
     - 2.38 ns mean (2.14 to 2.60)
   * - port registers against the mean, ``clk`` (81)
     - -0.15 to +0.18 ns
     - -0.15 to +0.08 ns
   * - port registers against the mean, ``hclk`` (83)
     - -0.04 to +0.04 ns
     - -0.07 to +0.04 ns
   * - macro lead ahead of the registers
     - 0.94 to 1.11 ns
     - 0.46 to 0.51 ns
   * - ``clk`` setup WNS / TNS after repair
     - -0.017 / -0.022 ns
     - +2.96 ns
   * - ``clk`` hold WNS after repair
     - -0.022 ns
     - +0.017 ns

Repair added 1,565 hold buffers. ``hclk`` meets setup and hold at both corners. The tree
used about 1,500 ``sg13g2_buf_16`` cells to balance the gated branches, ahead of the root
gates and mostly ungated, beside about 4,500 tree buffers, and the register spread is
1.06 ns. Both count against the idle budget (see own_checks_1).

Global route:

.. list-table::
   :header-rows: 1

   * - layer adjustments
     - overflow
   * - 0.65 on Metal2, 0.5 on Metal3, 0.15 above
     - 411 after 50 iterations, in the record banks' channel and around rings 3 and 7
   * - 0.45, 0.3, 0.1, 0.1
     - 0 at iteration 12 on the first route
   * - the same, routed again after timing repair
     - 57 after 50 iterations, at the east mouth of the record banks' channel
       (x 600 to 800 um, y 350 to 480 um)

Before repair the global route read ``clk`` setup -0.86 ns (TNS -112, 410 endpoints) and hold
-0.92 ns at the slow corner, -0.66 ns at the fast one. Repair met setup and left hold at
-0.131 ns (RSZ-0064). The banks' channel carries their 64-bit data, the AHB read data and
part of the ``hclk`` tree, so the overflow there is a floorplan matter: a wider channel, or
the AHB interface moved away from the channel's mouth. Dropping the 229 long-wire buffers
that repair inserts at global route, or repairing after detailed route, are the other two
ways out. None has been tried.

A trial detailed route on a copy of the tree database with the first global route and no
repair (not through make) cleared all 230 antenna violations with 168 jumpers and 160
diodes and had 14,224 violations in its first iteration. It had not finished when this
record was written.

Not reached: detailed route through make, fill, the final database, GDS.
