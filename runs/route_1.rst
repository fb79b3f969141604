First full pass: tree, global and detailed route on the frozen RTL
==================================================================

``make place cts grt route`` on the frozen RTL (commit ce737c3) with the flow of commit
d2131a0, 4 threads for every stage but detailed routing, which has 8. Parasitics are
estimated from placement up to the tree and from the global route after it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - clk setup WNS (failing)
     - clk hold WNS slow / fast
     - notes
   * - synthesis to global placement
     - 129 s
     - -
     - -
     - 64,710 logic cells, die 3,311.28 x 1,655.64 um, 52.98%
   * - placement
     - 201 s
     - -0.140 ns (21)
     - not timed
     - 84,008 cells, 54.29%
   * - clock tree
     - 352 s
     - -0.042 ns (3)
     - +0.031 / +0.028 ns
     - insertion 4.24 ns mean at slow (3.73 to 4.65)
   * - global route
     - 732 s
     - -0.002 ns (1)
     - -0.039 / -0.025 ns
     - no overflow, 173 diodes
   * - detailed route
     - 3,084 s
     - -
     - -
     - 0 violations, two antenna rounds (85 and 4 diodes)

The tree now repairs setup in scan shift too. The macros lead their registers by 0.89 to
1.11 ns at the slow corner and 0.40 to 0.54 ns at the fast one, and the port registers sit
within -0.21 to +0.14 ns of the ``clk`` mean. One branch point of the tree, the root of the
gated tree under one of synthesis's clock gates, drives 16 buffers against the kit's fanout
limit of 8, which the ECO stage splits.

Detailed routing converged with the global-route adjustments of grt_2 (0.45, 0.3, 0.1 and
0.1 on Metal2 to Metal5). Violations fell from 31,274 after the first iteration to 10,030,
8,946, 153, 4 and 0, in 26 minutes. Each antenna round (56 pin violations, then 4) cost
about 12 more minutes.

A trial on a copy of the flow with a placement density of 0.50 instead of 0.62 and the
adjustments of 0.65, 0.5 and 0.15 that spread routing upward read -0.761 ns after the tree
and ended global routing with overflow (GRT-0116), so neither change was taken.

Timing from the extracted routed wires, before the ECO (``eco_slack_before.txt``): setup
-0.401 ns on 7 endpoints and hold -0.396 ns (slow) and -0.214 ns (fast) on about 100, with
slew misses up to 1.1 ns on five of ring 3 and ring 7's address registers. Diodes that the
route stage added count as loads, so four nets, three of them clock nets, exceed the fanout
limit of 8.
