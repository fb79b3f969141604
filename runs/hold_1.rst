The scan-input hold misses of eco_5, and the hold stage
=====================================================

Two runs on the second ECO round's database of eco_5 (8_eco2, flow of commit 3806cf0), with
the sign-off command's own extraction of it (``parasitics.sh`` round 3, the folder that the
hold stage now calls ``hold_parasitics``): a probe of ``repair_timing -hold`` in OpenROAD, and
the hold stage of commit 544553a run by hand (6 threads), followed by ``signoff run`` with only
``slack`` and ``electrical`` on its result.

Cause
-----

Both endpoints that precheck_5 left are scan inputs of ring 4 fed from top-level capture
registers of the same ring. The launch flop sits below the ``chain`` root gate, the capture
flop below ring 4's root gate, whose register tree hangs behind the macro lead cell
(``macro_lead_5``, sg13g2_dlygate4sd2_1). At the slow corner, from sign-off's timing report:

.. list-table::
   :header-rows: 1

   * - path
     - launch clock at CLK (ns)
     - capture clock at CLK (ns)
     - clock to Q (ns)
     - slack (ns)
   * - ring4_ca_i[6]_reg to u_ring4.u_replay.entry_sample[2][19]_reg/SCD
     - 4.283
     - 5.414
     - 0.585
     - -0.107
   * - ring4_ca_valid_reg to u_ring4.u_walker.ext_owner[3]_reg/SCD
     - 4.327
     - 5.347
     - 0.586
     - -0.009

The capture branch is 1.0 to 1.1 ns later, and a flop's clock to Q is 0.59 ns, so every place
where a chain steps from a register on an ordinary branch into one behind a macro gate needs
about 0.6 ns of delay cells in shift. The chains were stitched by location alone, so they
cross between the branches wherever the serpentine passes a ring's register strip. The flow
fixed the other such crossings with delay cells in its hold repairs. The stitching of commit
dbbc0f9 puts the 4,846 registers behind macro gates first on ``clk`` and the other 9,109 after
them, so each chain crosses at most once, from the late branch to the early one (see the
specification's scan section). No lock-up latch is used.

Why repair_timing reported the endpoint repaired
------------------------------------------------

In both ECO rounds of eco_5 the hold repair began with this endpoint at -0.105 ns and ended at
+0.050 ns without a cell changed::

   0 |       0 |       0 |            0 |    +0.0% |  -0.105 |  -0.111 | u_ring4.u_replay.entry_sample[2][19]_reg/SCD
   final |   0 |       0 |            0 |    +0.1% |   0.050 |   0.000 | u_est.u_queue.entries[2].busy_reg/SCD

The probe read the same endpoint three ways at the slow corner:

.. list-table::
   :header-rows: 1

   * - parasitics
     - load on ring4_ca_i[6]_reg/Q (fF)
     - capture clock (ns)
     - slack (ns)
   * - sign-off's extraction, read by read_spef
     - 83.5
     - 5.414
     - -0.1065 (sign-off: -0.1065)
   * - placement estimates (estimate_parasitics -placement)
     - 128.6
     - 5.240
     - +0.336
   * - extraction, after a trial repair_timing -hold that kept no cell
     - 66.1
     - 5.414
     - -0.195

``repair_timing -hold`` estimates each net that it tries a move on from placement, and keeps
that estimate when it takes the move back, so its view of a net drifts from the extraction
without any cell changing. In the ECO rounds, where setup repair ran first, the drift went
towards a slower launch net and the endpoint read as met. In the probe it went the other way,
and the repair gave up (RSZ-0064). Either way its last view of the endpoint was not sign-off's.

The hold stage
--------------

``flow/scripts/hold.tcl`` reads 8_eco2 with the sign-off command's extraction of it, and never
runs a resizer command that estimates parasitics. At the three corners, with the test
controls at 0 (func and mbist) and at 1 (scan shift), it lists every endpoint under 0.03 ns
of hold slack, and puts a delay cell (sg13g2_dlygate4sd1_1 up to 0.18 ns short, else
sg13g2_dlygate4sd3_1) in front of the pin with ``insert_buffer -load_pins``, unless that
would leave the pin under 0.10 ns of setup slack. It repeats until no endpoint is short, then
legalises the new cells with every other cell locked and routes their nets again
(``flow/lib/reroute.tcl``, the same steps as the ECO rounds).

On eco_5 the first pass found 9 endpoints under 0.03 ns and the second none::

   u_ring4.u_replay.entry_sample[2][19]_reg/SCD   -0.1066  sg13g2_dlygate4sd1_1, setup slack 7.5441
   u_ring4.u_walker.ext_owner[3]_reg/SCD          -0.0088  sg13g2_dlygate4sd1_1, setup slack 7.4562
   mem_wdata[12]_reg/D                            -0.0034  sg13g2_dlygate4sd1_1, setup slack 7.1857
   ... six more between +0.012 and +0.029 ns
   hold: 9 delay cells, 0 endpoints kept
   hold: 9 cells changed, 18 nets to route again

Detailed routing ended with no violation, one antenna repair round added 4 diodes, so the
database has 13 cells more than 8_eco2, and the stage took 46 minutes, most of it in the two
detailed routes. Then ``signoff run`` with only
``slack`` and ``electrical`` on the stage's database (8.4 minutes)::

   PASS  electrical   28 of 28 items passed, 502 s
   PASS  slack        60 of 60 items passed, 504 s
   figures: period_ns=8.695 setup_slack_ns=0.00347 hold_slack_ns=0.039826

.. list-table::
   :header-rows: 1

   * - figure at sign-off's extraction
     - eco_5 (precheck_5)
     - eco_5 with the hold stage
   * - worst hold slack, every mode and corner
     - -0.107 ns, 2 endpoints
     - +0.040 ns
   * - worst setup slack
     - +0.003 ns
     - +0.003 ns
   * - electrical
     - pass
     - pass

Not run on that database: the rtl check (which fails on 26bc9c3 for the reasons in eco_4),
clocks, drc, lvs, the GDS and fill. Setup stays at +0.003 ns, which the flow of commit 544553a
answers by repairing setup to 0.10 ns in ECO round 2. The new RTL's flow run, with the new
chain order and this stage, is recorded separately.
