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
round on 26bc9c3. The second round was stopped a few minutes in, at the end of the working
session, so the next ``make final`` starts at the second round; the hold stage, the final
stage, the GDS and fill have not run.
