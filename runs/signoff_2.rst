Full sign-off run on the RTL freeze 5912d63
==========================================

``make signoff SIGNOFF_FLAGS=--record``, which ran ``signoff run signoff/sukkur_bde.toml -j 10
--out build/signoff/sukkur_bde --record`` on the routed and ECO-repaired GDS of record eco_2
(RTL of commit 5912d63, flow of commit f466434), with every check in the modes func, shift and
mbist at the slow, typical and fast corners. The run started at 00:18 and ended at 03:13
(9,831 s): every check but ``drc`` had finished 29 minutes in, and ``drc`` took 9,815 s, most
of it in the kit's main deck (extra0), which runs flat and single-threaded. The verdict:

.. code-block:: text

   SIGNOFF FAIL sukkur_bde (not signed off): 25 passed; failed: rtl; open: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` (17 figures; the file is the sign-off command's output
and is committed as written).

Before it, a run of slack, clocks, electrical, crossings and structure alone on the same GDS
(``--only``, 18 minutes) gave the figures of the timing, electrical and clock rows in
``signoff/pending``, since the full run reads that file when it starts. The rtl check was not
in that run, because a trial of it on the netlist after global routing had passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - main figure or first miss
   * - lock, design, bench
     - passed
     - 16 of 16 bench runs
   * - coverage
     - passed
     - 98.78% of lines, 97.23% of branches
   * - mutants
     - passed
     - 26 of 30 of all, 15 of 20 of control caught
   * - gatesim
     - passed
     - 24 of 24 items: every bench run on the synthesized and the final netlist
   * - size
     - passed
     - 64,874 logic cells against 96,000 at the locked limit; 14,063 registers
   * - equiv
     - passed
     - 6 of 6 items, final netlist against the synthesized one
   * - rtl
     - failed, not listed when the run started
     - 354 RTL registers without a partner in the final netlist; outputs east_rec_data[35] and
       both banks' A_DIN[35] differ
   * - structure, crossings
     - passed
     - 11 crossings with their schemes
   * - placement, macros, grid
     - passed
     - -
   * - routing, antenna
     - passed
     - no open, short or antenna violation
   * - power
     - passed
     - standard-cell and macro power of the workload
   * - ir
     - passed
     - 0.47% on VDD, 0.45% on VSS
   * - lvs
     - passed
     - 11 of 11 items (the SRAMs as the kit's black boxes)
   * - drc
     - passed
     - 862 KLayout rules in 9 decks, no violation; density not checked, SRAMs as the kit's black boxes
   * - corners, parasitics, sdc, constrained, exceptions
     - passed
     - -
   * - slack
     - open (listed)
     - setup -1.071 ns on 37 endpoints (func and mbist, slow); hold -0.047 ns at most, on one or
       two endpoints in every mode and corner; recovery in shift now met
   * - clocks
     - open (listed)
     - 7 clock pins at up to 186 ps against 150 ps (typical); 2 of 134 port registers at
       0.525 ns from the mean against 0.5 ns (slow, func and mbist)
   * - electrical
     - open (listed)
     - two SRAM inputs at 0.605 ns of slew against 0.595 ns, one SRAM output at 65.9 fF against
       64 fF (slow); every port has its buffer
   * - goals
     - passed
     - burst_cycles 97, record_lead_cycles 803, delay_cycles 3,840
   * - frozen, rebuilt, levels, faults, record
     - not applicable
     - nothing frozen or rebuilt, no hardened block, no fault listed; the record had no earlier
       file to compare with

The rtl check
-------------

On the final netlist the rtl check found 354 RTL registers without a partner, and through
them 1,147 registers whose next state it could not match. The same check, run alone on the
netlists of the same RTL after global routing (``7_grt.odb``) and after detailed routing
before the ECO (``8_route.odb``), passed 7 of 7 items, with the 34 register bits that
synthesis removes listed under ``[[retimed]]``. Run alone on the final database once more,
it failed in the same way, so the result repeats. In the full run, ``equiv`` proved the
final netlist equal to the synthesized one (6 of 6 items, with scan_en and test_mode at 0,
as rtl compares). The registers that rtl left without a partner, such as
``u_ring4.u_walker.unwalked[9]_reg``, stand in the final netlist with the same name, cell and
connections as in the netlist after global routing, and the fan-in cone of the first register
that it reports (``marked_time[64]``, twelve levels of logic back to registers) is the same
124 cells in both (compared by a throw-away script, not kept). What in the ECO's changes
defeats the check's pairing is not found yet. The item is listed in ``signoff/pending`` since
this run; it was not listed when the run started, and that alone makes the verdict FAIL.
Run alone once more after the rows were added (``--only rtl``), the check read OPEN: its three
failing items are the three rows.

Own checks
----------

``make own-checks``, run by hand on the same final database and its flow extraction while
the sign-off run was in its ``drc`` check (``make signoff`` went on to run them again after
the sign-off run, and was stopped during that repeat to land, before its views): reset (298 output
samples, none unknown, on the RTL and on the final netlist), clock gating (98.3% of 14,063
flops behind a gate), scan shift (8 chains traced and shifted at 20 MHz), utilization (59.54%,
band 52 to 65) and insertion (macro clock pins ahead of the registers by 1.121 ns on average)
pass. Power fails: two carriers draw 32.054 mW against 61.492 mW at full load, 52.1% against
at most 40%; idle draws 6.879 mW, 11.2% against at most 15%.
