Full sign-off run on the RTL freeze 26bc9c3
===========================================

``make signoff SIGNOFF_FLAGS=--record`` on the GDS of eco_4 (RTL of commit 26bc9c3, flow of
commit 5b327de with the ECO of ed219c3). The flow stages were cached, so the target went
straight to ``signoff run signoff/sukkur_bde.toml -j 10 --out build/signoff/sukkur_bde
--record``, with every check in the modes func, shift and mbist at the slow, typical and fast
corners. ``signoff/pending`` had been brought up to date from precheck_4 just before
(commit 69d473a). The run started at 17:36 and took 10,546 s. Every check but ``drc`` had
finished 37 minutes in, and ``drc`` took 10,531 s, sharing the machine with a trial ECO round,
the next flow's ECO rounds and a fill trial. The verdict:

.. code-block:: text

   SIGNOFF OPEN sukkur_bde (not signed off): 26 passed; open: rtl, slack, electrical; not
   applicable: frozen, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` (17 figures). The file is the sign-off command's
output and is committed as written. The open items are exactly the rows of
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - open item
   * - slack
     - setup -0.115 ns at the slow corner on one endpoint in func and mbist,
       ``u_regs.addr[6]_reg`` to ``rdata[9]_reg/D``; hold -0.107 ns slow, -0.060 ns typical
       and -0.018 ns fast on ``ring4_ca_i[6]_reg`` to
       ``u_ring4.u_replay.entry_sample[2][19]_reg/SCD`` in every mode, and one more endpoint
       at a few picoseconds
   * - electrical
     - ``u_ring2.u_sram.u_macro/A_DOUT[20]`` at 64.91 fF against 64 fF (slow, every mode)
   * - rtl
     - undecided: nothing behind ``[[retimed]]`` changed in the random cycles
       (``east_carrier[2]``, ``u_est.u_derot.angle[10]`` and ``[11]`` and 79 more points)

The passing checks: lock, design, bench (16 of 16), coverage (98.70% of lines, 97.17% of
branches), mutants (86.7% of all, 85.0% of control), gatesim (24 of 24), size (64,876 logic
cells), equiv, structure, crossings, placement, macros, grid, routing, antenna, power
(58.86 mW for the workload), ir (0.38% on VDD, 0.37% on VSS, against 1.6%), lvs (11 of 11),
corners, parasitics, sdc, constrained, exceptions, clocks (24 of 24), drc (862 KLayout
rules, no marker) and goals. Against signoff_3 on 5912d63, the clock checks and recovery in
scan shift now pass, setup went from -1.071 ns on 37 endpoints to -0.115 ns on one, and hold
got worse on one scan-input path.

The mutants check's survivors are those that ``runs/bench_survivors`` explains, with the
fetch stage's ``pending`` flag now numbered 94 (93 in earlier draws).

What the run does not cover
---------------------------

``drc`` leaves the kit's density rules out (its note) and checks the SRAMs as the kit's black
boxes, as ``lvs`` does. The own density check fails on this GDS (density_1). Power and IR are
judged at full load only; the own power check and the hand-off reports cover the other loads.

The rtl check's error was reproduced on the detailed route of route_3, before any ECO, with a
configuration that names ``8_route.odb`` in place of the final database (``signoff run
build/rtl_route.toml --only rtl -j 2``, run rtl_route, 995 s)::

   ERROR rtl          0 of 1 items passed, 995 s
         error run: nothing behind [[retimed]] changed in the random cycles (east_carrier[2], u_est.u_derot.angle[10], u_est.u_derot.angle[11] and 79 more); check the design's clocks and each reset's level

So the ECO does not cause it. It passed on 5912d63 with the same ``[[retimed]]`` list, so it
follows the RTL change of 26bc9c3, most likely the estimator's clock that opens only for a
burst's work. Which input sequence would move those points has not been worked out.

Own checks and views
--------------------

``make own-checks`` ran by hand on the same final database while ``drc`` was running
(commit 7b05b68, before density joined the list): reset (on the RTL and the final netlist),
clock gating (98.3% of flip-flops), scan shift (8 chains), utilization (59.43%, macro clock
pins 1.122 ns ahead of the registers) and the power ratios pass::

   full  workload.saif      standard cells   60.028 mW (sequential 19.194, combinational 7.928, clock 32.908), macros 6.099 mW
   two   two_carriers.saif  standard cells   22.103 mW (sequential 6.478, combinational 2.544, clock 13.082), macros 0.734 mW
   idle  idle.saif          standard cells    3.192 mW (sequential 1.109, combinational 0.371, clock 1.713), macros 0.018 mW
   PASS   two/full 36.8% (at most 40%)
   PASS   idle/full 5.3% (at most 15%)
   (routed netlist with extracted parasitics)
   OWN CHECKS PASSED

That power check reads the flow's nominal extraction of the final database (``9_final.spef``)
with the slow corner's Liberty. ``make signoff`` then started the own checks again, now with the
density check, and after them the views with the power and IR reports. They had not finished
when this record was written, so neither the hand-off reports of the final database nor the
density check's failure from ``make signoff`` are recorded here.
