route_15: RTL 9992ff8 through the flow with the repairs for the failing sign-off checks
=========================================================================================

A clean ``make signoff`` of commit 12ac17c, which lays RTL 9992ff8 (`rtl_fix_6 <rtl_fix_6.rst>`_)
out with the flow of `route_14 <route_14.rst>`_, ends SIGNOFF FAIL on ``slack`` (setup
-0.224 ns, ``res_carrier[1]_reg`` to ``east_rec_data[58]_reg``, 14 endpoints), ``clocks``
(``hclk`` port skew 0.688 ns against 0.6), ``electrical`` (``_329782_/GCLK`` at 305.8 fF
against 300 fF) and ``record``. Those figures are its report lines as read here; that run is not
one of this repository's runs. route_15 is ``make`` from synthesis of the same RTL in an empty
build folder, stage by stage (``make route``, then ``make eco``, ``hold``, ``close``, ``fast``,
``sizing`` and ``final``, each started after the scripts it reads were committed). Thread counts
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
- Setup stage (``flow/scripts/setup_size.tcl``): ``SETUP_STEP=list`` writes each register's
  fast-corner hold room; the fix step runs ``split_clock_loads`` again on the extraction, sizes,
  and then puts one delay cell in front of the clock pin of each capture register still under
  0.02 ns, where its hold room at the fast and slow corners, its own launch paths and its clock's
  port window allow. The cells' figures come from ``scripts/lib_delays.py``.

The closing and setup stages' new steps were tried in a scratch folder on ``6_cts.odb`` with
placement estimates (and, for the closing stage, corner files written from those estimates by
``estimate_parasitics -spef_file``), with test limits, and stopped before routing. The closing
stage's steps then ran in route_15's closing stage (below); the setup stage's have not run in a
stage of the flow.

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

The record path. At route the worst path into ``east_rec_data[58]_reg/D`` (bit 10 of the
record's lead field) starts at ``u_est.u_queue.carriers[2].oldest[0]_reg``, whose clock comes
through the estimator's gated branch at 5.327 ns, while the capture register's clock arrives at
4.756 ns, 0.43 ns before ``clk``'s mean: the path loses 0.57 ns to skew and read -0.750 ns
before the ECO rounds. A later capture clock is what the setup stage's delay cells give such a
port register, within its clock's port window.

Not done
--------

- The extraction of 8_close (it was running when this record was written), the fast-corner hold
  stage, the setup stage, the final database, GDS and fill. The build folder holds the stages
  through the closing stage; ``make final`` resumes after them where the stage keys (the content
  of each stage's inputs) match.
- The setup stage's new steps on the flow's own stage input: they ran only in the scratch trials
  above, which stopped before routing.
- No extraction of 8_close has been read, so the closing stage's results for ``hclk``'s port
  skew and ``_329782_``'s load are its own estimates.
- Whether the ``ahb_hrdata`` registers hung directly on their leaf net keep their clock pins under
  the slew limit once routed, and where they end against ``hclk``'s mean.
- The setup stage's check step reads hold at the fast corner alone; slow-corner hold after it is
  in ``reports/setup_slack_after.txt`` and is not checked there.
- The views of route_15, and the sign-off command's run on its final database, with
  ``--record`` for ``runs/signoff.csv``.
