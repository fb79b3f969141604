Full sign-off run on route_7 (RTL 81db7d1)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 05a6309, on the final database of
`route_7 <route_7.rst>`_ (RTL 81db7d1), with the views of that database committed beforehand. The
flow stages were cached, so the target rebuilt the views (three corners side by side, about
100 s each), passed the view check (180 s) and ran the sign-off command with the own checks and
the power and IR reports beside it. The command took 4,634 s, 4,566 s of it in ``drc``, which
now runs the kit's density rules too (``[decks] density``, new in sign-off 1.6). The verdict:

.. code-block:: text

   SIGNOFF FAIL sukkur_bde (not signed off): 28 passed; failed: drc, clocks, electrical; not applicable: frozen, levels, record

``--record`` rewrote ``runs/signoff.csv``, committed as the command wrote it.

Misses
------

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ring0.u_sram.u_macro/A_DIN[1] 0.6196 ns (at most 0.5952), u_ring3.a_din[17]_reg/D 2.508 ns (at most 2.507)
   fail port_skew/func/slow_1p08V_125C/clk: 0.52655 ns (at most 0.5), east_rec_data[32]_reg/CLK at 5.341, mean 4.814; 9 of 133 port registers over
   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1655.64, 827.82) in sukkur_bde
   fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 400.00) in sukkur_bde

The slew and port-skew misses are the same in shift and mbist. The own density check failed
on the same two rules (Activ 34.50% over the die, 22.09% in the window at the south-west
corner), so ``make signoff`` also reported ``OWN CHECKS FAILED: density``. The causes and the
changes that answer all three are in `route_8 <route_8.rst>`_.

Every other check passed: bench 16 of 16, coverage, mutants (survivors 0, 17 and 103, as in
CI), gatesim 24 of 24 on both netlists, faults 2 of 2, equiv 6 of 6, rtl 7 of 7 (2 of 49,571
compare points rest on 20,000 random cycles), rebuilt 8 of 8, slack 60 of 60, corners,
constrained, exceptions, sdc, crossings, power, ir, antenna, routing, lvs 11 of 11, and drc's
GDS-to-database and rule checks apart from density. This is the first gate-level,
equivalence and layout judgement of RTL 81db7d1.

Worst slack of each mode, from the command's reports (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.0727
     - +2.185
     - +2.882
     - +0.0372
     - +0.0464
     - +0.0392
   * - shift
     - +0.224
     - +2.593
     - +3.941
     - +0.0373
     - +0.0464
     - +0.0392
   * - mbist
     - +0.0727
     - +2.185
     - +2.882
     - +0.0372
     - +0.0464
     - +0.0392

The worst setup path in func and mbist runs from ``u_est.u_queue.scan[1]_reg`` to
``u_est.head_window[3]_reg``, and in shift from ``rst_n`` through the reset bypass to
``u_ring0.u_walker.ext_slot[0]_reg``. The worst hold paths are
``u_ring7.u_replay.entry_delta[1][1]_reg`` to ``entry_delta[0][10]_reg`` at the slow corner
and the west input ``west_q[1]`` to ``u_west_in.port_q[1]_reg`` at the fast one. Setup has
72.7 ps of margin, over the 50 ps that the ECO aims for (signoff_5: 19.6 ps).

Other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_6
     - signoff_5 (RTL 562c8f4)
   * - power, workload at the slow corner (``power``)
     - 63.08 mW
     - 59.72 mW
   * - static IR drop VDD / VSS (``ir``)
     - 0.403% / 0.398%
     - 0.41% / 0.42%
   * - two carriers / idle against full load (own check)
     - 36.3% / 5.1%
     - 37.0% / 5.4%
   * - flops behind a clock gate (own check)
     - 98.4%
     - 98.3%
   * - cell area, wire length (``record``)
     - 1.996 mm2, 5,993,700 um
     - 1.808 mm2, 5,471,790 um
   * - hand-off power at full load, VDD / VSS drop at 1.25 times full load (``make views``)
     - 71.79 mW, 0.851% / 0.868%
     - not in signoff_5's record

The own checks other than density passed: reset on both netlists, gating, scan shift through
the eight chains, utilization and the power ratios.
