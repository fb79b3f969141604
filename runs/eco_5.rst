ECO rounds with the SRAM output check, on the RTL freeze 26bc9c3
================================================================

``make final`` with the flow of commit 6359cb7, from the cached detailed route of route_3, in a
build folder of its own, while signoff_4 ran on eco_4. The ECO now reads each SRAM output's
load at every corner against the bus limit less 3% and buffers those above it, and repairs
setup without pin swaps. The stages ran niced beside the sign-off run, so their times are long.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - 8_extract, 8_eco (round 1)
     - 569, 4,027
   * - 8_extract2, 8_eco2 (round 2)
     - 616, 2,370
   * - 8_extract3, 8_eco3 (round 3)
     - 509, crashed at 629 (eco_4)
   * - 9_final, GDS and fill, with the flow of commit 3806cf0 (two rounds)
     - 184, 30 and 930

Round 1 buffered 158 design-rule misses (140 buffers), 53 more than eco_4's round 1 because
of the SRAM outputs, and repaired setup from -1.021 ns to +0.027 ns by its estimate. Round 2
started from setup -0.076 ns on 3 endpoints and hold -0.105 ns, buffered 5 design-rule misses
(4 of them SRAM outputs), and changed 182 cells. The final database has 93,549 cells (259
antenna diodes) at 59.44% utilization, with no router or antenna violation.

``signoff run signoff/sukkur_bde.toml --only slack,clocks,electrical,equiv,structure,crossings
-j 8 --out build/signoff/precheck5`` on it (run precheck_5, 12 minutes)::

   PASS  structure    7 of 7 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    11 of 11 items passed, 113 s
   FAIL  electrical   28 of 29 items passed, 449 s
         fail pending/capacitance/*: nothing fails under the pending row sukkur_bde:electrical:capacitance/*: remove the row
   FAIL  slack        51 of 61 items passed, 452 s
         fail pending/setup/*: nothing fails under the pending row sukkur_bde:slack:setup/*: remove the row
         fail hold/func/slow_1p08V_125C: -0.10651 ns (at least 0), ring4_ca_i[6]_reg/Q to u_ring4.u_replay.entry_sample[2][19]_reg/SCD; 2 of 30116 endpoints miss
   PASS  clocks       24 of 24 items passed, 716 s

Setup and every electrical limit are met at the sign-off command's extraction. What is left of
timing is the scan-input hold path of eco_4, -0.107 ns slow, -0.060 ns typical and -0.018 ns
fast, with one more endpoint at a few picoseconds, and ``signoff/pending`` now lists only that
and the rtl check's stop. The rtl check was not run on this database, nor were drc, lvs or the
other checks. The GDS is the first with metal fill; its density check was running when this
was written.
