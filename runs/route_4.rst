Fourth full pass: RTL 562c8f4 to detailed route, with the freeze's taps
========================================================================

``make route`` and then ``make final`` with the flow of commit 897c52f (RTL 562c8f4, the fixed
outline, the new chain order, the hold stage and ECO round 2 at a 0.10 ns setup margin), from
an empty build folder. Four threads for every stage but detailed routing and the ECO, which
have twelve, with other jobs and from 00:35 a second flow run on the machine. The supply taps
are still those of the freeze: the taps of taps_1 came after this run started, and the flow of
commit 2bab539 runs with them in a build folder of its own. Slack is at the slow corner, from
placement estimates up to the tree and from the global route after it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - clk setup WNS (failing)
     - clk hold WNS slow / fast
     - notes
   * - synthesis to global placement
     - 267 s
     - -
     - -
     - 65,310 logic cells, die 3,311.28 x 1,655.64 um as set, 53.04% at the floorplan
   * - placement
     - 292 s
     - -0.112 ns (66)
     - not timed
     - 84,829 cells, 54.40%
   * - clock tree
     - 1,347 s
     - 0.000 ns (0)
     - +0.033 / +0.029 ns
     - 934 hold buffers (route_3: 1,374)
   * - global route
     - 1,157 s
     - +0.009 ns (0)
     - +0.039 / +0.023 ns
     - no overflow (Metal2 41.5%, Metal3 38.7%), 165 diodes from antenna repair, 411 hold
       buffers in two passes
   * - detailed route
     - 4,506 s
     - -
     - -
     - 0 violations, three antenna rounds (49, 4 and 1 nets), 98 diodes

The chains now start with the 4,846 registers behind macro gates, and the tree stage needed
440 fewer hold buffers than route_3 did on 26bc9c3, since most chain steps no longer go from
the early branch to the late one. Setup met at the tree and at the global route, where route_3
read -0.188 and -0.057 ns. Detailed routing fell from 30,150 violations after the first
iteration to 9,718, 8,961, 192, 1 and 0. One antenna net was left after the third round; the
ECO rounds repair antennas again.

While this run routed, the build link of the main checkout was pointed at the second run's
folder. The detailed route, which had opened its log before, wrote its database, time and
stamp through the new link into the other folder. They were moved back by hand (same file,
same stamp key) before ``make final`` went on in a checkout pinned at commit 897c52f. A build
link must not change while a make in that checkout runs.

The sign-off command's extraction of the routed database (8_extract) took 421 s. The first
ECO round read from it, before any repair (``reports/eco_slack_before.txt``)::

   clock    corner check     wns_ns       tns_ns    failing
   clk      slow   setup     -0.614       -8.829         44
   clk      slow   hold      -0.177       -0.916         16
   clk      typical hold      -0.074       -0.150          7
   clk      fast   hold      -0.047       -0.569         32

against setup -2.129 ns on 60 endpoints and hold -0.404 ns on 71 at the same point of route_3.
The first round then buffered 100 design-rule misses (SRAM outputs among them), repaired
setup to +0.053 ns on its own estimates (27 cells resized, 9 buffers) and hold with 30 delay
cells, and changed 305 cells, whose 550 nets it routed again. The run was stopped in that
round's detailed routing, at 02:07, to give the machine to the flow run of commit 2bab539,
which has the same RTL and flow with the taps of taps_1 and had reached the same point of
detailed routing with the same violation counts (30,150, 9,718, 8,961, 192, 1 and 0), so its
ECO starts from the same figures. This run's stages up to the detailed route stay in its
build folder.
