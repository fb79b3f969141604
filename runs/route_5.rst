Fifth full pass: RTL 562c8f4 with the taps of taps_1
====================================================

``make route`` and then ``make final`` with the flow of commit 2bab539: the flow of route_4
with the supply taps of taps_1 and the extraction stages' own configuration. Synthesis and the
floorplan were taken from route_4's build folder, whose stamps carry the same keys, and every
later stage ran here. Four threads for every stage but detailed routing and the ECO, which have
twelve. Until 02:07 route_4's run and, later, CI dry runs shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - clk setup WNS (failing)
     - clk hold WNS slow / fast
     - notes
   * - power grid to global placement
     - 150 s
     - -
     - -
     - the taps of taps_1, grid connected (PSM-0040)
   * - placement
     - 307 s
     - -0.112 ns (66)
     - not timed
     - 84,829 cells, 54.40%
   * - clock tree
     - 1,422 s
     - 0.000 ns (0)
     - +0.033 / +0.029 ns
     - 934 hold buffers
   * - global route
     - 885 s
     - +0.009 ns (0)
     - +0.039 / +0.023 ns
     - no overflow
   * - detailed route
     - 3,872 s
     - -
     - -
     - 0 violations, three antenna rounds (49, 4 and 1 nets)

Every figure up to the detailed route equals route_4's, down to the router's violation counts
after each iteration (30,150, 9,718, 8,961, 192, 1, 0, then 1,192, 148, 85, 0 and 90, 6, 4, 0
in the antenna rounds). The taps change only TopMetal2, which neither the placer nor the
signal router uses, and the stages repeat exactly at a fixed thread count.

The sign-off command's extraction of the routed database took 528 s with the stage's own
configuration, and the first ECO round started from the same figures as route_4's (setup
-0.614 ns on 44 endpoints, hold -0.177 ns on 16 at the slow corner). In 2,459 s it split 2
clock nets over the fanout limit, put 12 buffers on 6 clock nets with slow pins, removed one
balancing buffer above a late port register, buffered 100 design-rule misses, repaired setup
to +0.053 ns on its own estimates (27 cells resized, 9 buffers) and hold with 30 delay cells,
and routed the 550 nets of its 305 changed cells again: detailed routing went from 2,089
violations to 0, and one antenna round (7 nets) left none.

The second round's extraction (624 s) read the first round's result at the sign-off
command's extraction (``reports/eco2_slack_before.txt``)::

   clock    corner check     wns_ns       tns_ns    failing
   clk      slow   setup     -0.069       -0.388         11
   clk      slow   hold       0.004        0.000          0
   clk      typical hold       0.014        0.000          0
   clk      fast   hold      -0.047       -0.047          1

against setup -0.076 ns on 3 endpoints and hold -0.105 ns at the start of eco_5's second
round on 26bc9c3. The second round was stopped a few minutes in at the end of one working
session, and the next session's ``make final`` (commit 5fadf98, same keys) ran it again from
the start, with the hold stage, the final stage, the GDS and fill after it.

Second round, hold stage and final
----------------------------------

The second round (2,507 s) found 8 design-rule misses on the extracted wires and buffered
them, then repaired setup on 23 endpoints to +0.108 ns on its own estimates (11 cells sized
up, 3 buffers, 1 removed, and one more cell sized after hold repair), and hold on 159
endpoints with 91 delay cells. It routed the 357 nets of its 175 changed cells again, with no
violation and no antenna left. The hold stage's extraction (553 s) then read round 2's result
at the sign-off command's extraction (``reports/hold_slack_before.txt``)::

   clock    corner check     wns_ns       tns_ns    failing
   clk      slow   setup      0.017        0.000          0
   clk      slow   hold       0.041        0.000          0
   clk      typical hold      0.067        0.000          0
   clk      fast   hold       0.011        0.000          0

The hold stage (1,845 s) put a delay cell in front of each of the six pins under its
0.03 ns target, five west port registers and one scan input, and rerouted their 12 nets::

   u_west_in.port_valid_reg/D                                     0.0111  sg13g2_dlygate4sd1_1, setup slack 3.6507
   u_west_in.port_i[1]_reg/D                                      0.0119  sg13g2_dlygate4sd1_1, setup slack 3.6468
   u_west_in.port_q[2]_reg/D                                      0.0190  sg13g2_dlygate4sd1_1, setup slack 3.6452
   u_regs.gen_overrun[2].count[9]_reg/SCD                         0.0230  sg13g2_dlygate4sd1_1, setup slack 6.7447

Its own estimate after the cells gives hold +0.032 ns at the fast corner and leaves setup at
+0.017 ns. The final stage, the GDS and fill followed (156 s, 26 s, 856 s).

.. list-table::
   :header-rows: 1

   * - figure
     - eco_5 with the hold stage (hold_1)
     - route_5
   * - clk setup, sign-off extraction, slow
     - +0.003 ns
     - +0.017 ns
   * - clk hold, sign-off extraction, fast
     - +0.040 ns (every corner)
     - +0.032 ns (hold stage's estimate)
   * - delay cells of the hold stage
     - 9
     - 6
   * - cells, final database
     - not copied out
     - 93,040, with 278 antenna diodes and 190,936 fill cells
   * - cell area, utilization
     - not copied out
     - 1,807,787 um2, 59.26%
   * - router and antenna violations
     - 0, 0
     - 0, 0

Round 2 aims at 0.10 ns of setup on its estimates so that about 50 ps remain at the sign-off
command's extraction. It reached 0.108 ns, and the rerouted nets of its changed cells took
91 ps of that back, which leaves 17 ps. The aim is not met, and the margin is written down as
measured. The flow's own final report, on the flow's extraction, reads +0.408 ns of setup and
+0.030 ns of hold at the fast corner.

The flow took 16,382 s from synthesis to the filled GDS, as the stage times add up (synthesis
and the floorplan of route_4's build folder included).
