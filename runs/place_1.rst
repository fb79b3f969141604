First placement at the real clock
=================================

``make place`` on the full design, first with 8 unique-word lanes and then with 4 (commit
8b32c98), on 4 threads. The flow times the ``func`` constraints (``flow/sdc/func.sdc``) at
the slow corner with 5% derates and ideal clocks.

The floorplan follows the plan. The core is sized from the synthesized area at 53%
utilization, and is 3,290.88 by 1,640.52 um inside a die of 3,311.28 by 1,655.64 um (4
lanes). Rings 0 to 2 sit on the north edge and rings 4 to 6 on the south edge, flush with
the east end. Rings 3 and 7 face each other at the east end of the band, and the two record
banks face each other at the west edge. The logic fills the band between the rows.

.. image:: place.png

Stage times with 4 lanes: synthesis 143 s, floorplan 17 s, grid 9 s, global placement
87 s, detailed placement with repair 319 s.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes
     - 4 lanes
   * - utilization at floorplan
     - 53.07%
     - 52.93%
   * - utilization after placement
     - 54.47%
     - 54.26%
   * - placed cells (buffers)
     - 92,552 (8,945)
     - 84,378 (8,212)
   * - clk WNS / TNS
     - -0.157 / -2.745 ns
     - -0.124 / -2.190 ns
   * - failing clk endpoints
     - 45
     - 48
   * - hclk WNS
     - +7.177 ns
     - +7.213 ns

The worst path is the timing estimator's multiply-add (``u_timing_est.h_i[11]_reg`` to
``u_timing_est.v_im[24]_reg``), two 12-bit products and their sum in one cycle, about 37
gate levels. The next are the estimator queue's scan into ``head_window``, ``ring_wr``'s
occupancy update, and each ring's replay head into the lag walker. repair_timing reached
+0.001 ns before legalization, which then lost the rest. All are within the -0.43 ns that
this first pass allows. Splitting the multiply-add over two stages is the RTL fix that
remains open.

Three things had to change on the way. ABC's 77,000 buffers are removed before the core
is sized. The test controls are buffered with their case analysis lifted for
repair_design, because repair skips a constant net and left ``scan_en`` with 14,392 loads.
The BIST buses to the eight rings broke the SRAM pins' 0.6 ns slew limit until long wires
were buffered. Metal5 straps over the standard-cell rows are not built, because they
blocked the rails' via stacks to TopMetal1 east of rings 3 and 7 (PDN-0178). Metal5 runs
only across the macros. Static drop has not been analysed yet.

Not run: hold, the ``shift`` and ``mbist`` modes, and any timing with a clock tree.
