Third full pass: the RTL freeze 26bc9c3 to detailed route
=========================================================

``make final`` on the RTL freeze 26bc9c3 with the flow of commit 5b327de (the ungated clock tree
of clock_power_1 and the ECO of ed219c3), from a build folder in which every stage was stale.
Four threads for every stage but detailed routing, which has twelve, with other jobs on the
machine for most of the run. Slack is at the slow corner unless named, from placement
estimates up to the tree and from the global route after it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - clk setup WNS (failing)
     - clk hold WNS slow / fast
     - notes
   * - synthesis to global placement
     - 247 s
     - -
     - -
     - 64,876 logic cells, die 3,311.28 x 1,655.64 um, 52.90% at the floorplan
   * - placement
     - 308 s
     - -
     - not timed
     - 84,452 cells, 54.28%
   * - clock tree
     - 1,405 s
     - -0.188 ns (3)
     - +0.023 / +0.028 ns
     - 1,374 hold buffers
   * - global route
     - 1,664 s
     - -0.057 ns (3)
     - +0.007 ns slow
     - no overflow (Metal2 41.8%, Metal3 37.7%), 85 diodes and 184 jumpers from antenna repair
   * - detailed route
     - 5,458 s
     - -
     - -
     - 0 violations, three antenna rounds (46, 3 and 0 nets), 226 diodes in all

Detailed routing fell from 32,089 violations after the first iteration to 10,498, 9,273, 147, 2
and 0, as in route_2. The clock tree ran 2.4 times as long as route_2's, since the ungated tree
is rebuilt after the tree builder with a timing update per chain. Global routing read better
than route_2 on the previous freeze (setup -0.154 ns and hold -0.277 ns there).

The sign-off command's extraction of the routed database (8_extract) took 682 s. The first
ECO round read from it, before any repair (``reports/eco_slack_before.txt``)::

   clock    corner check     wns_ns       tns_ns    failing
   clk      slow   setup     -2.129      -22.593         60
   clk      slow   hold      -0.404       -4.910         71
   clk      typical hold      -0.118       -0.777         25
   clk      fast   hold      -0.047       -0.797         47

against setup -1.699 ns on 51 endpoints and hold -0.341 ns on 143 at the start of eco_3 on
5912d63. The ECO rounds, the final stage and the GDS had not finished when this record was
written, so the next run of ``make final`` starts at the first ECO round. The power check on
the routed netlist is in power_route_1.
