First synthesis and the unique-word lane count
==============================================

Run ``make synth`` on the RTL of commit b49c4c2 (``UW_LANES`` of 4, 8 and 16 through the make
variable), Yosys with clock gating, scan flops and the delay-driven ABC script at 8.695 ns.
Counts are the synthesized netlist's, as sign-off counts logic cells (no buffers, ties or
macros).

.. list-table::
   :header-rows: 1

   * - UW_LANES
     - logic cells
     - logic area (mm2)
     - flip-flops
     - flip-flop area (mm2)
     - clock gates
   * - 4
     - 65,157
     - 1.386
     - 13,965
     - 0.887
     - 632
   * - 8
     - 72,171
     - 1.483
     - 14,392
     - 0.914
     - 636
   * - 16
     - 86,527
     - 1.676
     - 15,277
     - 0.970
     - 650

Every lane count lands far above the planned 32,000 instances, so the rule "the value in 4
to 16 nearest 32,000" gives 4, which is now the default of ``sukkur_bde`` and of the
Makefile. A lane costs about 1,800 cells. Sign-off's size check allows 1.5 times the
specification's 64,000 cells, so all three pass it, but the plan's 32,000 and the
limits' note that 64,000 is the ceiling are both missed at 4 lanes by 65,157. This stays
open in the pending list.

Where the cells go, from the unit syntheses: the eight ring wrappers take about 25,000
(each about 750 flip-flops for the write-bus stage, the three chain stages, the replay
read-ahead, the lag walker, the window readers and the capture registers at the macro
pins), the timing estimator about 10,700 (per-carrier four-sample history and 32 phase
accumulators), the energy detector about 5,400, the estimator about 19,500 at 4 lanes
and the control side about 4,600. Scan flip-flops with reset (63.5 um2 each) are about 60%
of the logic area, and 11,160 flip-flops without reset need a tie cell each.

ABC's delay script adds about 77,000 buffers (0.76 mm2) at 8 lanes. The floorplan stage
removes them before sizing the core and lets repair_design buffer from placement.
