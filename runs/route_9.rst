route_9: the buf_4 clock tree through the flow
=============================================

``make final`` in the build folder of commit 77987de (RTL 81db7d1), which takes the clock
tree of trial d2 (`clock_tree_1 <clock_tree_1.rst>`_) into the flow, followed by the hold-stage
and closing-stage commits below. The capture mode in the flow's constraints changed every stage
key from the floorplan on, and the stages up to ``5_place.odb`` came out equal to release 1.0's
byte for byte. ``6_cts.odb`` and ``7_grt.odb`` equal trial d2's. Thread counts are the
Makefile's.

.. list-table:: Stages (clk at the slow corner, hold at slow / typical / fast where read)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - clock tree
     - 648
     - setup -0.004 ns (1), hold +0.030 / +0.028 ns, placement estimates
   * - global route
     - 583
     - setup -0.009 ns (3), hold -0.059 / -0.053 ns, no overflow
   * - detailed route
     - 1,782
     - 0 violations; sign-off's extraction: setup -1.790 ns (31), hold -0.664 / -0.323 / -0.132 ns
   * - extraction and ECO round 1
     - 331 + 1,609
     - setup -0.089 ns (14), hold -0.118 / -0.043 / -0.090 ns
   * - extraction and ECO round 2
     - 345 + 998
     - setup -0.497 ns (9), hold +0.028 / +0.011 / -0.089 ns
   * - extraction and hold stage
     - 325 + 650
     - setup -0.059 ns (3), hold +0.067 / +0.058 / +0.005 ns
   * - extraction and closing stage
     - 303 + 474
     - setup +0.053 ns, hold +0.067 / +0.058 / +0.032 ns on the stage's own view
   * - final database, GDS, fill
     - 87, 15, 567
     -

ECO round 2 made setup worse
----------------------------

After ECO round 2 setup stood at -0.497 ns, against -0.089 ns before it. The worst path runs
from ``u_ring7.u_replay.entry_delta[3][3]_reg`` to ``u_ring7.b_addr[4]_reg``, and 3.2 ns of it
is a string of 27 ``sg13g2_buf_2`` that round 2's ``repair_timing`` left in series within
20 um::

     1    7.8907    0.0453    0.1565   10.7435 ^ rebuffer24783/X (sg13g2_buf_2)
     1    4.5479    0.0342    0.1137   10.8572 ^ rebuffer24780/X (sg13g2_buf_2)
   ...
     1   12.4805    0.0560    0.1268   13.5731 ^ rebuffer24757/X (sg13g2_buf_2)

The hold stage now removes every chain of four or more single-load repair buffers before its
own work, up to the chain's last buffer. It found three (25, 4 and 7 buffers) and removed 36.
Its 53 delay cells then closed hold at every corner, and setup came back to -0.059 ns on three
endpoints, all launched by the same register of ring 7's replay.

What the closing stage answers
------------------------------

``signoff run --only parasitics,slack,clocks,electrical,power`` on the hold stage's result
(with its own output folder) gave ``power_mw=45.697`` and three misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.059157 ns (at least 0), u_ring7.u_replay.entry_delta[3][3]_reg/Q to u_ring7.u_walker.back_ext[7]_reg/D; 3 of 32397 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.60967 ns (at most 0.5), u_est.u_fft.u_stage3.shift.line[92]_reg/CLK at 4.449, mean 5.059; 7 of 133 port registers over
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_rec_mem1.u_sram.u_macro/A_MEN 0.6389 ns (at most 0.5952)

The launching register of the setup path sits below a synthesized clock gate whose output
wire reaches its tree's root buffer 400 um away, and the ring gate's macro lead cell drives a
1,260 um wire. With a ``buf_4`` at the far end those wires give 1.3 to 1.4 ns of slew, which the
tree stage's placement estimates did not show. The same tree puts the west port's carrier and
slot registers 0.55 ns after the clock's mean and two scan-chain ends 0.52 and 0.61 ns before
it. The mean itself is 5.059 ns at the slow corner, 0.37 ns later than release 1.0's.

The closing stage (``flow/scripts/close.tcl``) reads sign-off's extraction of the hold stage's
result. Each port register more than 0.47 ns from the mean at the slow corner is moved: a late
one's clock pin goes up to the net that feeds its leaf buffer, and an early one gets a
``buf_4`` in front of its clock pin. Leaf buffers left without loads are removed. SRAM inputs over
their slew limit get a buffer, and setup is repaired by sizing and buffer removal alone. Its
log reads::

   close: u_ring7.u_walker.back_room\[6\]_reg +0.550 ns late, clock pin moved above clkbuf_1_1__f__136984_
   close: u_energy_det.seen\[14\]_reg -0.522 ns early, buffer in front of its clock pin
   close: u_est.u_fft.u_stage3.shift.line\[92\]_reg -0.610 ns early, buffer in front of its clock pin
   close: u_west_in.port_carrier\[0\]_reg +0.542 ns late, clock pin moved above clkbuf_1_0__f__137411_
   close: 5 port registers moved up a level, 2 delayed by a buffer, 2 empty leaf buffers removed
   close: buffer in front of u_rec_mem1.u_sram.u_macro/A_MEN (0.64 ns, limit 0.60)

Before and after
----------------

Release 1.0's figures come from release_1 and its records (route_7, route_8, own_checks in
release_1, the views of route_8). route_9's come from signoff_8 below, the own checks beside
it and ``make views`` on its final database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - route_9
   * - full-load power, ``power`` check (``power_mw``)
     - 63.07 mW
     - 45.69 mW
   * - standard cells at full load, own check (sequential / combinational / clock), macros
     - 65.55 mW (not split in its records), macros 6.23 mW
     - 45.194 mW (19.985 / 8.488 / 16.722), macros 6.226 mW
   * - two carriers (sequential / combinational / clock), against full load
     - 23.82 mW, 36.3%
     - 16.432 mW (6.657 / 2.709 / 7.066), 36.4%
   * - idle (sequential / combinational / clock), against full load
     - 3.35 mW, 5.1%
     - 3.024 mW (1.105 / 0.387 / 1.531), 6.7%
   * - clock gating
     - 98.4%
     - 98.4%
   * - clock buffers in the final netlist
     - tree of ``buf_16`` (4,615 tree and 514 delay buffers at the tree stage)
     - 5,516 ``buf_4``, 235 ``buf_8``, 9 ``buf_2``, 8 ``buf_16``
   * - ``clk`` registers, slow: mean (earliest to latest)
     - 4.689 (4.181 to 5.859) ns
     - 4.925 (3.987 to 6.642) ns
   * - ``clk`` registers, typical
     - 2.921 (2.639 to 3.554) ns
     - 3.024 (2.460 to 3.996) ns
   * - ``clk`` registers, fast
     - 1.932 (1.733 to 2.241) ns
     - 1.964 (1.611 to 2.493) ns
   * - hold buffers by stage (tree, global route, ECO 1, ECO 2, hold stage)
     - 186, not recorded, 101, 182, 19
     - 318, 97, 39, 152, 53
   * - delay cells (``dlygate4sd*``) in the final netlist
     - not recorded
     - 3,062
   * - setup at the slow corner, sign-off's extraction
     - +0.0616 ns
     - +0.0531 ns (func, mbist)
   * - hold, worst corner
     - +0.0372 ns
     - +0.0053 ns (fast; +0.0674 slow, +0.0578 typical)
   * - cells, utilization routed
     - 105,063, 62.75%
     - 105,709, 60.12%
   * - static drop at full load (hand-off report, VDD / VSS)
     - 0.680% / 0.695%
     - 0.486% / 0.549%

On the routed netlist with the final stage's parasitics (``9_final.spef``) (``make power-domains``
and ``make clock-tree TREE_SAIF=build/chk/power/workload.saif``, after the own checks), the
clock cells of the ``clk`` tree and their nets draw 16.64 mW at full load, over 30 levels with
121.6 pF of wire and 67.4 pF of pin load. By root gate at full load the front end takes
11.49 mW, the chain 6.04 mW, the rings 2.26 to 2.72 mW each, the estimator 2.51 mW and the
free clock 2.58 mW (release 1.0's tree stage: 17.25, 9.06, 3.29 to 3.89, 3.69 and 2.57 mW).

The tree's picture at the tree stage is in clock_tree_1. The routed layout:

.. figure:: route_9.png

   route_9's final layout, from the flow's GDS stage.

Sign-off run (signoff_8)
------------------------

``signoff run signoff/sukkur_bde.toml -j 10`` on route_9's final database at commit b4d0fec,
with the views of b4d0fec committed, and the own checks, the view check and the power reports
beside it. It took 5,275 s (``drc`` 5,178 s) and ended::

   figures: ... power_mw=45.69 period_ns=8.695 setup_slack_ns=0.053137 hold_slack_ns=0.005325 ...
   SIGNOFF FAIL sukkur_bde (not signed off): 30 passed; failed: drc, record; not applicable: frozen, levels

Passed: rebuilt 16 of 16, lock, design, size, placement, bench 16 of 16, structure, antenna,
grid, equiv 6 of 6, crossings 14 of 14, coverage, macros, parasitics, electrical 37 of 37,
slack 78 of 78, corners, exceptions, constrained, clocks 32 of 32, sdc 43 of 43, routing,
power, gatesim 24 of 24, ir, mutants (the same survivors 0, 17 and 103), rtl 7 of 7, lvs 11 of
11, goals 6 of 6 (with ``power_mw`` at most 50.4) and faults 2 of 2. The worst slack in its path
reports is +0.0531 ns of setup at the slow corner in func and mbist, +0.386 ns in shift and
capture, and hold +0.0674, +0.0578 and +0.0053 ns at slow, typical and fast. Fast-corner hold
keeps 5 ps.

Failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5178 s
           fail rule/AFil.b: 1 of 'Min. Activ:filler space = 0.42' at (2510.03, 599.33) in sukkur_bde
   FAIL  record       14 of 19 items passed, 0 s
           fail power_mw: 45.69, recorded as 63.066 (within 1.26)

The DRC error is an edge pair of two Activ fill squares 0.345 um apart (x 2509.86 and 2510.205)
in the 10 um channel between the last cells at x 2505.12 and ring 7's SRAM at x 2515.20. The
fill script's squares meet there at a tile edge. route_8's layout did not have it, and the fill
script is unchanged, so its spacing at tile edges is the cause to mend. The record check
compares with release 1.0's figures and fails on five that the new tree and the capture mode
change (power, cell area, timed and excepted endpoints, exceptions). Release 1.1's run with
``--record`` renews them. Both stand in ``signoff/pending``.

The Activ fill now does what the metal fill already did: it checks its own squares against the
0.42 um filler space and removes both squares of any pair closer than that (commit 7b7ce13).
On route_9's final database the refill removed two squares and left 10,945 (``Activ: free 6.4%
of the die, fill 2.31% in 10945 squares, 2 removed for spacing``). ``signoff run --only drc``
on the refilled GDS, with its own output folder, took 4,889 s. AFil.b and every other rule passed, and the check failed only on the pending row for AFil.b, which had nothing left under it and was removed.

The own checks passed (``OWN CHECKS PASSED``): gating 98.4%, scan shift through the eight
chains, utilization, and the ratios on the routed netlist, two carriers 36.4% and idle 6.7%
of 45.194 mW. ``make check-views`` passed (``VIEW CHECK PASSED``, 475 s), with every one of the
twelve hand-off SDC files within 0.00 ps of the flow's SDC.
