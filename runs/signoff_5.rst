Full sign-off run on route_5 (RTL 562c8f4)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 01e094c, on the final database of route_5
(RTL 562c8f4, flow of commit 2bab539, the supply taps of taps_1). The flow stages were cached,
so the target rebuilt the views (three corners side by side, 149 s), passed the view check
(243 s) and ran ``signoff run signoff/sukkur_bde.toml -j 10 --out build/signoff/sukkur_bde
--record`` with the own checks and the power and IR reports beside it. The run started at
05:33 and took 9,725 s, 9,606 s of it in ``drc``. The verdict:

.. code-block:: text

   SIGNOFF PASS sukkur_bde: 31 passed; not applicable: frozen, levels, record

``--record`` rewrote ``runs/signoff.csv``, which is the command's output, committed as
written. ``signoff/pending`` held no row of the command. Every check passed, among them
bench 16 of 16, coverage, mutants (survivors 17, 102 and 108 by its notes), gatesim 24 of 24,
faults 2 of 2, equiv 6 of 6, rtl 7 of 7 (one of 46,379 compare points rests on 20,000 random
cycles), rebuilt 8 of 8, slack 60 of 60, electrical 28 of 28, clocks 24 of 24, ir, power,
antenna, routing, lvs 11 of 11 and drc 3 of 3 on the filled GDS (density not checked, and
the SRAMs as the kit's black boxes).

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
     - +0.0196
     - +2.417
     - +3.038
     - +0.0408
     - +0.0668
     - +0.0333
   * - shift
     - +0.156
     - +2.568
     - +3.905
     - +0.0411
     - +0.0668
     - +0.0333
   * - mbist
     - +0.0196
     - +2.417
     - +3.038
     - +0.0408
     - +0.0668
     - +0.0333

The worst setup path in func and mbist ends at a clock gate's enable
(``u_clk_ctl.gen_carrier[3].memory_on_reg`` to the gate's clock-gating check), the worst
hold path runs from ``u_clk_ctl.gen_carrier[1].memory_on_reg`` to ``count[0]_reg`` of the
same carrier, and in shift the worst setup path is the reset bypass from ``rst_n`` to
``east_i[2]_reg``. The setup margin is 20 ps, short of the 50 ps that the ECO aims for
(route_5).

Own checks and views: reset, gating (98.3%), scan shift (8 chains), utilization, power
ratios (two carriers 37.0%, idle 5.4% of 59.721 mW) and density (Activ 35.07%) passed, and
``OWN CHECKS PASSED``. The view check passed within 0.47 ps, and the power and IR reports of
the three loads were written (integration notes).

What this run does not cover
----------------------------

The bench of commit 01e094c passed on this RTL. Directed runs added after the run reach three
misses of 562c8f4 under west traffic that keeps the port rule (bench_hazards,
bench_survivors): records leaving out of order after an estimator backlog, refresh anchors in
dense traffic launched late or lost, and a lost lag walker flagging a good record late.
Commits 54a8011 and 81db7d1 fix them (rtl_fix_1, bench_hazards), so this SIGNOFF PASS is for
an RTL that the project no longer ships. The fixed RTL has not been through the flow or this
command.
