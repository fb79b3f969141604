route_15: RTL 9992ff8 through the flow with the repairs for the failing sign-off checks
=========================================================================================

A clean ``make signoff`` of commit 12ac17c, which lays RTL 9992ff8 (`rtl_fix_6 <rtl_fix_6.rst>`_)
out with the flow of `route_14 <route_14.rst>`_, ends SIGNOFF FAIL on ``slack`` (setup
-0.224 ns, ``res_carrier[1]_reg`` to ``east_rec_data[58]_reg``, 14 endpoints), ``clocks``
(``hclk`` port skew 0.688 ns against 0.6), ``electrical`` (``_329782_/GCLK`` at 305.8 fF
against 300 fF) and ``record``. Those figures are its report lines as read here; that run is not
one of this repository's runs. route_15 is ``make`` from synthesis of the same RTL in an empty
build folder, stage by stage (``make route``, then ``make eco``, ``hold``, ``close``, ``fast``,
``sizing``, ``final``, ``sizing2`` and ``final`` again, each run with the scripts it reads as committed; the setup stage and the second round were started 19 and 30 s before their commits). Thread counts
are the Makefile's (4, and 12 for routing and the ECO stages).

Flow changes
------------

Committed before the stages that read them:

- ECO rounds (``flow/scripts/eco.tcl``, before ECO round 1): the late-port-register step reads
  ``clk`` and ``hclk``, each against its own mean.
- Closing stage (``flow/scripts/close.tcl``): port registers are judged against the mean of the
  clock that reaches them, candidate nets must carry the same clock, and the arrivals are
  brought up to date before each reading (after a clock pin moved, the path iterator read no
  paths, so later registers were passed over unseen). Then ``split_clock_loads``
  (``flow/scripts/clock_load.tcl``): a clock net whose clock gate, ``sg13g2_buf_1`` or delay cell
  (0.3 pF limit) drives over 0.28 pF gets a copy of its driver for the eastern half of its
  loads, or an ``sg13g2_buf_8`` halfway where it has one load.
- Second setup round (``make sizing2``, committed in 0d8005b after the first final database had
  been judged): the sign-off command's extraction of 8_setup, then ``setup_size.tcl`` unchanged on
  8_setup with that extraction; the final stage reads its result.
- Setup stage (``flow/scripts/setup_size.tcl``): ``SETUP_STEP=list`` writes each register's
  fast-corner hold room and each pin under 0.04 ns of fast-corner hold; the fix step runs
  ``split_clock_loads`` again on the extraction, sizes, and then puts one delay cell in front of
  the clock pin of each capture register still under 0.05 ns, where its hold room at the fast
  and slow corners, its own launch paths and its clock's port window allow, timed again with the
  cell in place and given the next longer cell once if still under; then a chain of up to four
  delay cells in front of each data pin under 0.04 ns of hold at the fast or the slow corner,
  where its setup slack covers their cost plus 0.10 ns. The cells' figures come from
  ``scripts/lib_delays.py`` (``--hold`` for the data pins). The hold step, the second look and
  the 0.05 ns target were committed after the fast-corner hold stage had run and before the setup
  stage started (findings below).

The closing and setup stages' new steps were tried in a scratch folder (on ``6_cts.odb`` with
placement estimates, and the setup stage's fix step again on ``8_close.odb`` with the sign-off
command's extraction of it), with the database not saved. Both then ran in route_15's own stages
(below).

Stages
------

.. list-table:: Stages (clk at the slow corner unless named; hold slow / fast)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - synthesis to placement
     - 158 + 14 + 7 + 77 + 394
     - 182,467 synthesized cells (87,753 logic), 59.46% at the floorplan; 111,745 placed cells
       at 61.22%
   * - clock tree
     - 1,474
     - setup -0.016 ns (4), hold +0.026 / +0.023 ns; ``clk`` registers 4.267 to 6.064 ns at the
       slow corner (mean 5.028 ns), ``hclk`` 1.394 to 1.590 ns, port registers -0.103 to
       +0.473 ns from their clock's mean
   * - global route
     - 1,284
     - no overflow (Metal2 49.85%, Metal3 46.70%); -2.093 ns (1,025) on global-route estimates
       before repair, -0.092 ns (6) after it, hold +0.014 / -0.035 ns
   * - detailed route
     - 3,498
     - 0 violations; sign-off's extraction (530 s): setup -1.771 ns (188), hold -0.639 /
       -0.195 ns
   * - ECO round 1
     - 2,566
     - 229 clock buffers for 103 nets with slow clock pins, 2 balancing buffers removed above
       late ``clk`` port registers, 100 buffers for design-rule misses, 908 cells changed;
       sign-off's extraction of its result (589 s): setup -0.289 ns (38), hold -0.021 /
       -0.060 ns
   * - ECO round 2
     - 3,587
     - 3 clock buffers, 1 balancing buffer removed, 8 buffers for design-rule misses, 343 cells
       changed, one antenna violation left by its router (``_038804_`` at
       ``u_regs.record_high[12]_reg/D``); sign-off's extraction of its result (773 s): setup
       -0.135 ns (6), hold -0.018 / -0.041 ns
   * - hold stage
     - 2,277
     - 8 delay cells; on its own view setup -0.126 ns (6), hold +0.039 / +0.041 ns; its
       router left no antenna violation
   * - closing stage
     - 774 + 2,453
     - on the extraction of 8_hold setup -0.134 ns (6); ``ahb_hrdata[13]``, ``[21]``, ``[23]`` and
       ``[3]`` (+0.635 to +0.688 ns from ``hclk``'s mean) hung directly on
       ``clknet_3_4__leaf__163901_`` (about +0.455 ns by the stage's estimate), two other late
       ``clk`` port registers moved up, one early one given a delay cell, ``eco_clock_slew_0`` and
       ``_1`` removed, three leaf drivers swapped for ``sg13g2_buf_8``, ``_329782_``'s net (0.306 pF)
       buffered halfway, one cell resized; setup -0.108 ns (4, ``east_rec_data[58]_reg/D`` worst)
       and hold +0.039 / +0.040 ns on the stage's own view. Its router left 0 violations and 0 antenna
       violations.
   * - fast-corner hold stage
     - 644 + 2,104
     - sign-off's extraction of 8_close, each corner alone: setup -0.123 ns (5), hold -0.884 /
       -0.276 ns (4 endpoints each, ``ring_bist_dout_b[117]_reg/SCD`` worst at both); 8 delay cells
       in front of the fast corner's pins under 0.04 ns; after them, at the slow corner alone on
       the stage's view, hold -0.296 ns (1, the same pin); 0 router and antenna violations
   * - setup stage
     - 2,256
     - list step: 1 pin under 0.04 ns of fast hold (``ring_bist_dout_b[117]_reg/SCD``, -0.030 ns).
       Fix step at the slow corner alone: no clock net over 0.28 pF on the extraction; sizing
       -0.123 to -0.103 ns; capture clocks of 7 registers delayed (``east_rec_data[58]`` and
       ``[52]`` by ``sg13g2_dlygate4sd1_1``, ``[48]``, ``[49]``, ``[50]``, ``[56]`` and
       ``late_pulse`` by ``sg13g2_buf_1``; ``east_rec_data[58]`` +0.0385 ns after it, no longer cell
       fitting its hold room); delay cells in front of 2 pins (``ring_bist_dout_b[117]_reg/SCD``
       one ``sg13g2_dlygate4sd3_1``, ``u_ring0.open_q_reg/D`` one ``sg13g2_dlygate4sd1_1``); on the
       stage's view setup +0.039 ns, slow hold +0.049 ns (shift and capture settings; +0.155 ns
       in func); 19 cells changed, 40 nets routed again, 0 router and antenna violations. Check
       step at the fast corner alone on 8_setup: hold +0.041 ns.
   * - first final database, GDS, fill
     - 293, 47, 1,558
     - from 8_setup (the flow of 18647c3): 122,273 cells at 64.26%, 432 antenna diodes, 0 router
       and 0 antenna violations. signoff_14, the sign-off command's run of ``electrical``,
       ``clocks`` and ``slack`` alone on it (``--only``): ``electrical`` 37 of 37 and ``clocks`` 32 of
       32 passed, ``slack`` failed with setup -0.10601 ns in func and mbist
       (``res_carrier[1]_reg/Q`` to ``east_rec_data[57]_reg/D``, 12 of 35,515 endpoints, 0.8068 ns in
       all); its hold figure +0.040692 ns. Scratch sessions of one corner each on the same
       extraction: ``clk`` port registers within 0.429 ns of the mean and ``hclk``'s within 0.328
       ns at the slow corner.
   * - second setup round
     - 953 + 2,080
     - sign-off's extraction of 8_setup, slow corner alone: setup -0.106 ns (12), hold +0.049 ns;
       no pin under 0.04 ns of fast hold. Sizing -0.106 to +0.017 ns; capture clocks of
       ``east_rec_data[57]``, ``[59]``, ``[55]``, ``[51]`` and ``[53]`` delayed by ``sg13g2_buf_1``; no
       pin given delay cells; on the stage's view setup +0.047 ns, slow hold +0.049 ns; 8 cells
       changed, 16 nets routed again, 0 router violations. Check step: fast hold +0.041 ns.
   * - final database, GDS, fill
     - 287, 40, 1,505
     - from 8_setup2 (the flow of 0d8005b): 122,278 cells at 64.26%, 432 antenna diodes, 0 router
       and 0 antenna violations. Scratch sessions of one corner each on the sign-off command's
       extraction of it (``flow/scripts/parasitics_db.sh``): setup +0.03 ns at the slow corner
       (``east_rec_data[49]_reg/D`` and ``[58]``), hold +0.05 ns slow and +0.04 ns fast, ``clk``
       port registers within 0.428 ns of the mean and ``hclk``'s within 0.328 ns. The sign-off run
       on it is signoff_15 (below).

signoff_15
----------

The sign-off command's full run with ``--record`` on the final database of the second setup
round (``signoff run signoff/sukkur_bde.toml -j 10 --out build/signoff/sukkur_bde --record``),
started at 06:43 with the views of 2dea5da committed, with ``make check-views``, ``make own-checks``
and ``make views-power`` run beside it as ``make signoff`` runs them (``make views-models`` had run
just before; the commit of this record does not change what they read). Check-views,
own-checks and views-power passed. It ended **SIGNOFF OPEN** after 10,998 s of wall time (its longest check, ``drc``, 10,677 s): 30 checks
passed, ``size`` open (on the pending list), ``frozen``, ``levels`` and ``record`` not applicable (17
figures written to ``runs/signoff.csv``). Among them ``slack`` 78 of 78 (setup +0.027909 ns, hold
+0.040692 ns), ``clocks`` 32 of 32, ``electrical`` 37 of 37, ``drc`` 3 of 3, ``lvs`` 11 of 11, ``gatesim``
24 of 24, ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``ir`` 2 of 2, ``faults`` 2 of 2, ``mutants`` 2 of 2
(survivors 2, 15 and 17 of all, 90, 103 and 110 of control) and ``goals`` 6 of 6 with full-load
power 47.936 mW. Other figures: 1.8246e+05 synthesized cells, 21,044 excepted and 162,920 timed
endpoints, cell area 2.0778e+06 um2, wire 7.1015e+06 um.

Findings on the routed database
-------------------------------

Three corners in one session against the slow corner alone. On ``8_route.odb`` with the sign-off
command's extraction of it (``eco_parasitics``), a session of the three corners and a session of
the slow corner alone read the same 20 worst setup endpoints of ``clk`` at the slow corner with
the same slack to 10 ps, from ``u_est.u_cordic.centre[6]_reg/D`` at -1.77 ns down, and the same
means (``clk`` 5.1846 ns, ``hclk`` 1.6877 ns). So loading several corners does not by itself
make the closing stage's view optimistic; route_14's gap of 0.2 ns between the closing stage's
view and the slow corner alone on the extraction of its result stays unexplained. The closing
stage times the nets that it changed from the extraction of its input, on which a moved clock
pin has no wire, and from placement estimates for new nets; which of these made the gap was not
measured.

The clock gate output of the ``electrical`` failure. ``_329782_/GCLK`` drives one net with one
load, ``clkbuf_0__163992_/A``, the first buffer of the gate's branch: 0.3006 pF at the slow
corner on that extraction, over the Liberty limit of 0.3 pF of ``sg13g2_slgcp_1``.
``report_check_types -max_capacitance`` does not list it, so no repair of the flow saw it.
Buffers of size 2 and up have limits of 0.6 to 4.8 pF, and six buffer-driven clock nets at 0.29
to 0.31 pF are within theirs.

The ``hclk`` port registers. ECO round 1 put 229 clock-slew buffers on 103 clock nets; after them
``ahb_hrdata[13]``, ``[21]``, ``[23]`` and ``[3]`` read 0.592 ns after ``hclk``'s mean with no
balancing buffer above them, the four registers over the limit in the clean ``make signoff``
run. On ECO round 1's result with the extraction of it, ``hclk``'s 109 registers arrive from
1.487 to 2.404 ns at the slow corner (mean 1.708 ns): 59 from 1.487 to 1.539 ns and the
``ahb_hrdata`` registers from 1.984 ns up. Those four sit behind the clock-slew buffers
``eco_clock_slew_0`` and ``_1``, which the leaf buffer ``clkbuf_3_4__f__163901_`` drives alone, at
0.64 to 0.70 ns after the mean. The closing stage's steps, run on that database in a scratch
folder and stopped before routing, hang them directly on the leaf net (about +0.463 ns by their
estimate) and remove the two emptied clock-slew buffers; that leaf net had clock pins over the
ECO round's slew threshold before, which the final database will show.

The closing stage's split of ``_329782_``'s net. The buffer halfway (``close_clock_mid_0``, an
``sg13g2_buf_8``) relieves the clock gate of the wire's slew, and so takes delay out of the
branch rather than adding it: on the sign-off command's extractions, ``clkbuf_0__163992_/A``
arrives at 4.396 ns on 8_close against 5.657 ns on 8_hold at the slow corner, and the 32
registers behind it, ``ring_bist_dout_b[224]`` to ``[255]`` (ring 7's port B BIST capture),
1.73 ns earlier (``ring_bist_dout_b[250]_reg/CLK`` 5.149 against 6.876 ns), and 0.44 ns earlier
at the fast corner (2.027 against 2.463 ns). Their scan successors behind other gates stay
late (``ring_bist_dout_b[117]_reg/CLK`` 6.680 ns behind ``_329957_``, whose gate drives 0.231 pF
at a slew of 1.455 ns), which gave the hold misses of the fast-corner hold stage's input. The
hold step of the setup stage mends them on the data side, where the shift paths have 7 ns and
more of setup slack. ``_329957_`` and the other gates that drive long wires under 0.28 pF were
left as they are.

The setup stage's sizing. It times the nets of the cells that it resizes on the wires that they
had before it routed them again. On the first final database the worst path, from
``res_carrier[1]_reg`` to ``east_rec_data[57]_reg/D``, arrives at ``_278919_`` 0.151 ns later than
on 8_fast (9.734 against 9.583 ns), where the stage's view had read +0.039 ns: the sizing had made
``_278434_`` (a load of the 465 um net ``_039600_`` that ``_278367_``, an ``sg13g2_nor2_2``, drives at
a slew of 0.94 ns) and ``_278915_`` ``sg13g2_nor2_2`` cells, and those nets were routed again.
Which of the rerouted wires took the time was not measured. The second setup round (``make
sizing2``) runs the same script on 8_setup with the sign-off command's extraction of it, so that
the nets that the first round changed are timed on their new wires.

The record path. At route the worst path into ``east_rec_data[58]_reg/D`` (bit 10 of the
record's lead field) starts at ``u_est.u_queue.carriers[2].oldest[0]_reg``, whose clock comes
through the estimator's gated branch at 5.327 ns, while the capture register's clock arrives at
4.756 ns, 0.43 ns before ``clk``'s mean: the path loses 0.57 ns to skew and read -0.750 ns
before the ECO rounds. A later capture clock is what the setup stage's delay cells give such a
port register, within its clock's port window.

Not done
--------

- The buffer halfway on ``_329782_``'s net took 1.73 ns out of its branch at the slow corner
  (findings above). The hold misses that this made were mended on the data side; the branch's
  latency was not restored. The comment in ``flow/scripts/clock_load.tcl`` that says so was
  written after route_15's stages had run (it changes the closing stage's key, not what the
  stage does).
- The setup stage's fix step reports slow-corner hold after its changes and does not fail on
  it; its check step fails the stage only on fast-corner hold.
- The first setup round's view read +0.039 ns where the sign-off command read -0.106 ns on the
  result; the second round's view read +0.047 ns and the scratch timing of its result +0.03 ns.
  How much the second round's own resized nets moved was not measured apart from that.
- Clock gates that drive long wires under 0.28 pF (``_329957_`` at 0.231 pF and 1.455 ns of
  slew at the slow corner) were left as they are.
- The stages' figures come from the flow's own reports and scratch sessions; the
  sign-off command's runs (signoff_14 on the first final database, signoff_15 on the second)
  are the judges.
