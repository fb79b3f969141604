Two ECO rounds on the RTL freeze 26bc9c3
========================================

``make final`` on the cached detailed route of route_3 (RTL of commit 26bc9c3), with the ECO's
diode rule of commit ed219c3: nets that are over the fanout limit only through antenna diodes
stay out of ``repair_design``. Each round reads the sign-off command's own extraction of the
round before and routes its changed nets again at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - 8_extract, sign-off extraction of 8_route
     - 682
   * - 8_eco, round 1
     - 2,298
   * - 8_extract2, sign-off extraction of 8_eco
     - 469
   * - 8_eco2, round 2
     - 2,140
   * - 9_final and the GDS
     - 145 and 23

Round 1 started from setup -2.129 ns on 60 endpoints and hold -0.404 ns on 71 at the slow
corner. It gave 6 clock nets with slow pins 9 buffers, kept 13 nets from ``repair_design``
that were over the fanout limit only through diodes, buffered 105 design-rule misses from the
extracted wires (87 buffers), and repaired 57 setup endpoints (29 buffers, 59 cells sized up,
35 pin swaps, 2 buffers removed) and 241 hold endpoints (44 delay cells). It changed 447 cells
and routed 912 nets again, with no router or antenna violation.

Round 2 read its own extraction of round 1's result: setup -0.171 ns on 7 endpoints and hold
-0.105 ns on 6 at the slow corner, -0.059 ns at typical and -0.017 ns at fast. It added 2
clock buffers, one design-rule buffer (ring 6's ``B_DOUT[24]``), one setup buffer with 4 cells
sized up and 12 pin swaps, and 27 hold buffers, and by its own estimate left setup at +0.053 ns
and hold at +0.050 ns. It changed 171 cells and routed 365 nets again.

The final database has 93,501 cells (263 antenna diodes) at 59.43% utilization, with no router
or antenna violation. The flow's own nominal extraction reads setup +0.349 ns at the slow corner
and hold -0.066 ns on one endpoint (slow) and -0.038 ns on two (fast).

Pre-check at the sign-off command's extraction
----------------------------------------------

``signoff run signoff/sukkur_bde.toml --only slack,clocks,electrical,rtl,equiv,structure,crossings
-j 12 --out build/signoff/precheck4`` on the final database (run precheck_4, 16 minutes), so
that ``signoff/pending`` names what the full run will find::

   FAIL  slack        49 of 61 items passed, 397 s
         fail setup/func/slow_1p08V_125C: -0.11512 ns (at least 0), u_regs.addr[6]_reg/Q to rdata[9]_reg/D; 1 of 30197 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.10714 ns (at least 0), ring4_ca_i[6]_reg/Q to u_ring4.u_replay.entry_sample[2][19]_reg/SCD; 2 of 30116 endpoints miss
   OPEN  electrical   25 of 28 items passed, 389 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring2.u_sram.u_macro/A_DOUT[20] 64.91 fF (at most 64)
   PASS  clocks       24 of 24 items passed, 663 s
   ERROR rtl          0 of 1 items passed, 924 s
         error run: nothing behind [[retimed]] changed in the random cycles (east_carrier[2], u_est.u_derot.angle[10], u_est.u_derot.angle[11] and 79 more); check the design's clocks and each reset's level

The slack check also failed on the pending row for recovery, under which nothing fails any
more, so the row was removed. Structure, equiv and crossings passed.

.. list-table::
   :header-rows: 1

   * - item
     - eco_3 of 5912d63 (precheck_3)
     - eco_4 of 26bc9c3 (precheck_4)
   * - setup, slow, func and mbist
     - -0.665 ns, 16 endpoints
     - -0.115 ns, 1 endpoint
   * - hold
     - -0.034 ns on 2 endpoints, fast only
     - -0.107 ns slow, -0.060 ns typical, -0.018 ns fast, 2 endpoints
   * - recovery, slow, shift
     - -0.408 ns, 48 endpoints
     - met
   * - clock checks
     - passed
     - passed
   * - SRAM output load
     - ``u_ring2`` ``A_DOUT[15]``, 64.65 fF
     - ``u_ring2`` ``A_DOUT[20]``, 64.91 fF
   * - rtl
     - passed
     - undecided (error)

The recovery miss in scan shift is gone: round 1 kept 13 diode-loaded nets from
``repair_design`` and round 2 kept 14, and no fanout buffer landed on the reset tree.

The setup miss runs from the AHB register file's address register to the read-data register,
through ``_190246_`` (``sg13g2_nand3_1``), which drives 160 fF with a 2.17 ns slew and takes
1.85 ns, and through ``hold21697``, a delay cell that round 1's hold repair put on
``rdata[9]_reg/D``. Round 2 sized cells and swapped pins on this path, and its estimate for the
changed nets was 0.17 ns short of the extracted result. Round 1's estimate on the same
endpoint was 0.22 ns short.

The hold miss is a scan-input path from ``ring4_ca_i[6]_reg`` to a register of ring 4's replay
buffer, which is clocked 1.13 ns later on the branch behind ring 4's gate and the macro lead
delay. Round 2 started from -0.105 ns on this endpoint and its hold repair reported every
endpoint above +0.050 ns, but the final netlist has no delay cell on that net (the driver, the
scan input and one other load). Why the repair left it is not yet known.

The SRAM output load is a different pin of the same macro as on 5912d63. It was not over its
limit after round 1 (round 2's design-rule pass found only ring 6's ``B_DOUT[24]``), so the nets
that round 2 routed again beside it added the last femtofarad.

The rtl check stopped undecided. It passed on 5912d63 with the same ``[[retimed]]`` list, and
the likely cause, not confirmed, is the RTL change of 26bc9c3: the estimator's clock opens only
for a burst's work and the west port loads only for carriers that are on, which the check's
random inputs seldom reach.

Trial third round
-----------------

A third round of the same script was tried on a copy of the final database, from its own
sign-off extraction (8_extract3, 626 s). Its ``repair_design`` found three capacitance misses
and repaired none, and its design-rule pass read no miss, although the SRAM output above was
over its limit. The timer gives that net 64.906 fF, as sign-off does, but it has no limit for
the pin: the SRAM views set ``max_capacitance`` on the output bus, which the timer does not pass
on to the bits. Its setup repair then stopped after 629 s with a segmentation fault::

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
    4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

The flow of commit 6359cb7 therefore reads each SRAM output's load at every corner against the
bus limit less 3% and buffers those above it (on this final database, 11 outputs from 62.9 to
64.9 fF), runs setup repair with ``-skip_pin_swap``, and adds the third round to the make
stages. That flow is running from the cached detailed route; its result is not yet known.

The flow of commit 6359cb7 was started again from the cached detailed route (run eco_5, still
running when this was written). Its first round buffered 158 design-rule misses, 53 more than
eco_4's because of the SRAM output check. Its second round read setup -0.076 ns on 3
endpoints and hold -0.105 ns on the same scan-input endpoint, and its hold repair again
reported that endpoint repaired without inserting a cell::

   [INFO RSZ-0046] Found 165 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.105 |  -0.111 | u_ring4.u_replay.entry_sample[2][19]_reg/SCD
       final |       0 |       0 |            0 |    +0.1% |   0.050 |   0.000 | u_est.u_queue.entries[2].busy_reg/SCD

The sign-off extraction of that second round's result (stage 8_extract3 of eco_5) then read setup
+0.003 ns, so setup was met, and no SRAM output above 62.1 fF, while the scan-input path stayed
at -0.107 ns (slow), -0.060 ns (typical) and -0.018 ns (fast)::

   clock    corner check     wns_ns       tns_ns    failing
   clk      slow   setup      0.003        0.000          0
   clk      slow   hold      -0.107       -0.115          2
   clk      typical hold      -0.060       -0.060          1
   clk      fast   hold      -0.018       -0.021          2

So the repair's own view of that path changes while no cell on it does, which points at the
wire estimates that repair_timing makes for the nets it visits, in place of the extracted
ones. The fix to try is a last step in each round that reads the extraction again and puts a
delay cell in front of every pin that still misses hold.

eco_5's third round stopped the same way as the trial, 629 s in, now in the buffer move of
setup repair (``-skip_pin_swap`` was in effect)::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::makeBufferedNet(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin

Both third rounds inserted no design-rule buffer before setup repair, unlike every first and
second round, and both crashed inside the global router, so skipping pin swaps does not avoid
it. With the third round failing, ``make final`` stops at 8_eco3 in the flow of 6359cb7.

A scratch third round on eco_5's second-round result, with ``estimate_parasitics -placement``
and the extraction read again just before repair, crashed at the same point, so that is not
the cure. The make stages stop after two rounds again (commit 3806cf0).
