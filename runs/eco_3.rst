Two ECO rounds on the RTL freeze 5912d63
=======================================

``make final`` with the flow of commit c069dce, on the routed database of route_2 (RTL of
commit 5912d63), which was cached and not routed again. The flow now extracts the routed
database with the sign-off command, repairs it (round 1), extracts round 1's result the same
way and repairs it again (round 2). Each round routes its changed nets, with fill and antenna
repair, at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - 8_extract, sign-off extraction of 8_route
     - 690
   * - 8_eco, round 1
     - 4,107
   * - 8_extract2, sign-off extraction of 8_eco
     - 556
   * - 8_eco2, round 2
     - 2,847
   * - 9_final and the GDS
     - 169 and 28

Round 1 read the same start as eco_2, setup -1.699 ns on 51 endpoints and hold -0.341 ns on
143 at the slow corner. It gave 12 clock nets with slow pins 15 buffers, one for each group of
sinks (eco_2 had one for each net), removed ``delaybuf_162_clk`` above ring 4's scan-out
registers, which arrived 0.529 ns after the clock's mean, buffered 90 design-rule misses (77
buffers), and repaired 36 setup endpoints (30 buffers, 49 cells sized up, 39 pin swaps) and
291 hold endpoints (31 buffers). It changed 496 cells and routed 1,018 nets again.

Round 2 started from its own extraction of round 1's result: setup -0.621 ns on 20 endpoints
and hold -0.090 ns on 7 at the slow corner, -0.071 ns at typical and -0.057 ns at fast. Round 1
had thus repaired the clock pins, the port skew and most of the setup paths of eco_2 for real.
Round 2 added one clock buffer, 7 design-rule buffers, 3 setup buffers with 10 cells sized up
and 18 pin swaps, and 129 hold buffers at its 0.05 ns margin. By its own estimate it left
``east_rec_data[53]_reg/D`` and four more endpoints at -0.088 ns, on a long wire from the
estimator to the east record register. It changed 160 cells and routed 351 nets again.

The final database has 93,277 cells (244 antenna diodes) at 59.59% utilization, with no router
or antenna violation. The flow's own nominal extraction reads setup -0.216 ns on 3 endpoints
at the slow corner and hold -0.010 ns on one endpoint at the fast corner.

Pre-check at the sign-off command's extraction
----------------------------------------------

``signoff run signoff/sukkur_bde.toml --only slack,clocks,electrical,rtl,equiv,structure,crossings
-j 10 --out build/signoff/precheck3`` on the final database (run precheck_3, about 20
minutes), so that ``signoff/pending`` names what the next full run will find:

.. list-table::
   :header-rows: 1

   * - item
     - eco_2 (signoff_3)
     - eco_3 (precheck_3)
   * - setup, slow, func and mbist
     - -1.071 ns, 37 endpoints
     - -0.665 ns, 16 endpoints, worst ``u_est.u_cordic.step[0]_reg`` to ``x[14]_reg``
   * - hold
     - -0.047 ns at worst, every mode and corner
     - -0.034 ns on 2 endpoints at the fast corner only (a scan-input path)
   * - recovery, slow, shift
     - met
     - -0.408 ns, 48 endpoints, ``rst_n`` to ring 5's walker
   * - clock-pin slew, typical
     - 7 pins, 186 ps at worst
     - met
   * - port skew, slow
     - 0.525 ns
     - met
   * - SRAM pins
     - two BIST_DIN slews, one DOUT load
     - one DOUT load, ``u_ring2`` ``A_DOUT[15]`` at 64.65 fF against 64 fF
   * - rtl
     - 354 RTL registers unpaired
     - passed (283 of 46,429 compare points on random cycles)
   * - equiv, structure, crossings
     - passed
     - passed

The recovery miss in scan shift is new, and has one cause. Round 1's antenna repair put six
diodes on a net of the reset tree that already had eight loads. Round 2's ``repair_design``
counts diodes as fanout, found the net over the limit of eight, and split it with two fanout
buffers (``fanout22208``, ``fanout22209``), which added about 1 ns to the reset bypass
against its 8 ns bound. Sign-off counts fanout without the diodes. The ECO should therefore
keep ``repair_design`` off nets that are over the fanout limit only through diodes; in the
final database one net is left in that state, and round 1 found eight. The remaining setup
paths are in the estimator's CORDIC and again came out slower once routed than the round's
estimate.

The rtl check, which failed on eco_2's netlist and on the trial's, passes on this one. The
pending rows for rtl, the clock checks and the SRAM input slews were removed, since the check
asks for that when nothing fails under a row.

Why rtl failed on eco_2
-----------------------

Round 1 of the current script was replayed step by step on the routed database of route_2
(one thread, no routing), and each step's database was judged by the rtl check alone
(``--only rtl``, about 15 minutes a run).

.. list-table::
   :header-rows: 1

   * - database
     - rtl
   * - after the clock-slew buffers
     - passed, 7 of 7
   * - after the port-register step, ``repair_design`` and the design-rule buffers
     - passed, 7 of 7
   * - after the first ``repair_timing -setup`` (2 buffers removed, 49 cells sized up, 30
       buffers, 39 pin swaps)
     - failed exactly as in signoff_2 (354 RTL registers unpaired)
   * - the database before it, with only the 2 buffer removals
     - passed
   * - the database before it, with only the 39 pin swaps
     - failed exactly as in signoff_2
   * - the same, with 22 of the swaps, or with the other 17
     - passed, both

So the 39 pin swaps of the first setup repair, each an exchange of two interchangeable inputs
of one cell, made the check fail, though neither half did, and none of the swapped cells lies
in the logic that feeds the unpaired registers. eco_2's own netlist has the same 39 swaps (36
on the same cells). The netlist stays equal to the synthesized one (``equiv``), so this is a
limit of the check's pairing, not a change of function. The two-round flow also swaps pins,
and its result passes. Should rtl fail again on a final netlist, its row starts with ``tool:``,
and ``repair_timing -skip_pin_swap`` in the ECO is the change to try.

Own checks
----------

``make own-checks`` on the final database of eco_3 and its flow extraction (about 20
minutes): reset, clock gating (98.3%), scan shift (8 chains), utilization (59.59%) and
insertion delay pass. The power check fails as on eco_2: two carriers draw 52.1% of full
load (32.065 of 61.510 mW) against 40%, and idle 11.2% against 15%.
