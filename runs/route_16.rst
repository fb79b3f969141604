route_16: RTL d226da5 through the flow (in progress)
====================================================

route_16 lays out main's RTL d226da5 (`rtl_fix_7 <rtl_fix_7.rst>`_), whose estimator stages take
back the words of a give-back before the window's 32nd word and wait for the run after it. It
is ``make`` from synthesis in an empty build folder outside the repository, run from a checkout
of d226da5 with the stages and scripts of 0d8005b unchanged (``make synth`` through ``make
final`` in one sequence, Makefile thread counts 4, and 12 for routing and the ECO stages), and
from the global route stage on from a checkout of 9894c84, whose global route stage avoids the
incremental router (below). No
ECO script or patch of route_15 falls out of use, since route_15 was made by the same committed
stages.

The run had not finished when this record was written. The stages below are those that had
ended, with their reports as read from the build folder. Nothing after them has been judged,
and no sign-off run has been made on this layout.

.. list-table:: Stages (clk at the slow corner unless named; hold slow / fast)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - synthesis
     - 332
     - 185,407 synthesized cells (88,994 logic, 96,401 buffers, 16,666 flip-flops, 810 clock
       gates), against 182,467 on route_15
   * - floorplan, power grid, global placement
     - 27, 14, 169
     - 59.70% at the floorplan (59.46% on route_15)
   * - placement
     - 691
     - 113,170 placed cells at 61.47% (111,745 at 61.22%); ``clk`` setup -0.473 ns with ideal
       clocks (144 endpoints, -12.909 ns in all), against -0.202 ns (116, -6.160 ns) on route_15
   * - clock tree
     - 2,425
     - setup -0.031 ns (7), hold +0.032 / +0.025 ns; route_15: -0.016 ns (4), +0.026 / +0.023 ns
   * - global route, first attempt (flow of 0d8005b)
     - 6,989, failed
     - no overflow; -1.951 ns (1,362 endpoints) on global-route estimates before repair
       (route_15: -2.093 ns, 1,025), -0.174 ns at ``u_ring3.a_addr[1]_reg/D`` after the first
       setup repair. The first hold repair (922 endpoints, -0.580 ns at
       ``u_regs.record_high[31]_reg/D``) took eleven legalization passes and added about 900
       cells, where route_15's gave up after one pass with 2 buffers. The second full route had
       no overflow (Metal2 50.42%, Metal3 47.20%). In the second setup repair, with the
       incremental router, the stage stopped with ``[ERROR GRT-0229] Vertical edge usage exceeds
       the maximum allowed. (306, 104) usage=65535 limit=2800``, a wrapped count
   * - global route, second attempt (flow of 9894c84)
     - 5,683
     - restarted from ``6_cts.odb``; the second repair reads a fresh full route and a third full
       route follows it, without the incremental router. All three routes without overflow
       (27.41% in all after the third). After it: setup -0.088 ns (18), hold -0.100 / -0.051 ns
       (13 and 31 endpoints), against -0.092 ns (6) and +0.014 / -0.035 ns on route_15; the
       first hold repair again took eleven passes
   * - detailed route
     - running
     - started at the end of the global route stage

At placement the two worst groups were stage 3's window address from the queue's parked entry
(``u_est.u_queue.carriers[1].oldest[0]_reg`` to ``eb_addr[6]_reg/D``, -0.473 ns) and the new
first FFT stage's store (``u_est.u_fft.u_stage1.second_reg`` to ``store.cells[26][12]_reg``,
-0.420 ns, through the position compare, the 32-way read multiplexer and the butterfly). The
clock tree stage's repair closed both to the levels of route_15. The stage times are longer
than route_15's partly because coverage, mutant and CI runs shared the machine. The global
route stage's slow first hold repair was not looked into further (its passes print no
figures). Commit 9894c84 changes only the global route stage, so the stages before it kept
their databases. The third full route moved the gated clock nets' wires again, which the
incremental route had avoided, and left hold at -0.100 ns at the slow corner on global-route
estimates. The ECO rounds and the hold stages after the detailed route repair hold on the
sign-off command's extraction, as on route_15 (detailed route there: -0.639 / -0.195 ns).
