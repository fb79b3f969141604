Second full sign-off run on the RTL freeze 5912d63
=================================================

The database, GDS and netlists are those of signoff_2 (record eco_2, RTL of commit 5912d63,
flow of commit f466434); only ``signoff/pending`` had changed, by the rows for the rtl check
that were added while signoff_2 ran. The run was started as a dry run of ``make signoff``
(``make -n signoff``), whose recipe line calls make again and is therefore executed, so it ran
``signoff run signoff/sukkur_bde.toml -j 10 --out build/signoff/sukkur_bde`` without
``--record``. The sub-makes that follow the command inherited the dry run and only printed
the own checks and the views, so both were run by hand afterwards on the same database (below).
The run started at 03:52 and took 11,517 s, of which ``drc`` took 11,496 s (it shared the
machine with the trial ECO round of eco2_trial). The verdict:

.. code-block:: text

   SIGNOFF OPEN sukkur_bde (not signed off): 26 passed; open: rtl, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

Every check gave the figures of signoff_2, and ``record`` (19 of 19 items) found the run's
main figures within 2% of ``runs/signoff.csv``, which signoff_2 wrote. The open items are
exactly the rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - open item
   * - slack
     - setup -1.071 ns on 37 endpoints at the slow corner in func and mbist, worst
       ``ring7_wb_valid_reg`` to ``u_ring7.u_walker.unwalked[7]_reg``; hold at most
       -0.047 ns on one or two endpoints in every mode and corner
   * - clocks
     - 7 register clock pins at up to 186 ps against 150 ps (typical), worst
       ``u_est.early_im[10]_reg/CLK``; 2 of 134 port registers 0.525 ns from the mean against
       0.5 ns (slow, func and mbist)
   * - electrical
     - ``B_BIST_DIN[18]`` and ``[19]`` of ring 2's SRAM at 0.605 ns against 0.595 ns, ring 7's
       ``B_DOUT[22]`` at 65.9 fF against 64 fF (slow, every mode)
   * - rtl
     - 354 RTL registers without a partner on the final netlist, and through them 1,147
       next states, output ``east_rec_data[35]`` and both record banks' ``A_DIN[35]``

The passing checks are those of signoff_2 plus ``record``: lock, design, bench (16 of 16),
coverage (98.78% of lines, 97.23% of branches), mutants (26 of 30 and 15 of 20), gatesim
(24 of 24), size, equiv, structure, crossings, placement, macros, grid, routing, antenna,
power, ir (0.47% and 0.45%), lvs (11 of 11), drc (862 rules, no violation; density not
checked, the SRAMs as the kit's black boxes), corners, parasitics, sdc, constrained,
exceptions and goals. The rtl check's notes name 51 registers of the final netlist without a
partner, among them the six flip-flops that synthesis leaves unnamed (``_237240_`` to
``_237245_``), which stand in the final netlist with the same connections as before the ECO.

Own checks and views
--------------------

``make own-checks`` ran by hand after the command, on the same final database and its flow
extraction (19 minutes): reset (no unknown control output after reset, on the RTL and on the
final netlist), clock gating (98.3% of flip-flops), scan shift (8 chains, 14,063 flip-flops),
utilization (59.54%) and insertion delay pass; the power check fails as before, with two
carriers at 52.1% of full load (32.054 of 61.492 mW) against 40%, and idle at 11.2% against
15%. ``make views`` wrote the hand-off views from the same database afterwards.
