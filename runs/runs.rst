Runs
====

One row per flow run that decided something. Slack is at the slow corner (1.08 V, 125 C)
with 5% derates and the SDC's uncertainty, ideal clocks before the clock tree. Area is the
placed standard-cell area without macros. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - UW_LANES
     - clk WNS (ns)
     - clk TNS (ns)
     - hclk WNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - `synth_sizing`_
     - b49c4c2
     - synthesis
     - 4, 8, 16
     - -
     - -
     - -
     - -
     - -
     - -
     - 65,157 / 72,171 / 86,527 logic
     - 1.386 / 1.483 / 1.676
   * - `place_1`_ (8 lanes)
     - b49c4c2
     - detailed placement
     - 8
     - -0.157
     - -2.745
     - 7.177
     - not timed
     - -
     - -
     - 92,552
     - 1.644
   * - `place_1`_ (4 lanes)
     - 8b32c98
     - detailed placement
     - 4
     - -0.124
     - -2.190
     - 7.213
     - not timed
     - -
     - -
     - 84,378
     - 1.538
   * - `cts_grt_1`_
     - a424f77
     - global route (overflow 57)
     - 4
     - -0.017 after the tree, 0.000 after global-route repair
     - -0.022
     - +6.93
     - -0.131 after repair
     - 57
     - -
     - -
     - -
   * - `grt_2`_
     - 8b32c98
     - global route (no overflow)
     - 4
     - -0.233 after the second repair
     - -0.50
     - -
     - +0.052 slow, -0.013 fast
     - 0
     - -
     - -
     - -

   * - `route_1`_
     - ce737c3
     - detailed route
     - 4
     - -0.002 at global route
     - -0.002
     - +7.035
     - -0.039 slow, -0.025 fast at global route
     - 0
     - 0
     - 84,008 placed
     - 1.540 placed
   * - `eco_1`_
     - ce737c3
     - ECO, final and GDS
     - 4
     - +0.081 (flow's extraction)
     - 0.000
     - +7.243
     - -0.069 slow (3), +0.018 fast
     - 0
     - 0
     - 92,880
     - 1.830
   * - `signoff_1`_
     - ce737c3
     - full sign-off run
     - 4
     - -0.411 (sign-off's extraction)
     - -2.893
     - met
     - -0.273 slow (91), -0.069 typical (14), -0.100 fast (20)
     - 0
     - not finished
     - 92,880
     - 1.830

   * - `route_2`_
     - 5912d63
     - detailed route
     - 4
     - -0.154 at global route
     - -0.322
     - +6.451
     - -0.277 slow (2), -0.114 fast (2) at global route
     - 0
     - 0
     - 84,370 placed
     - 1.538 placed
   * - `eco_2`_
     - 5912d63
     - ECO, final and GDS
     - 4
     - -0.701 (flow's extraction)
     - -3.325
     - +6.767
     - -0.013 slow (1), -0.046 fast (2)
     - 0
     - 0
     - 93,137
     - 1.823

   * - `signoff_2`_
     - 5912d63
     - full sign-off run
     - 4
     - -1.071 (sign-off's extraction)
     - -11.31
     - met
     - -0.047 slow (1), -0.037 typical (1), -0.030 fast (2)
     - 0
     - 0
     - 93,137
     - 1.823
   * - `signoff_3`_
     - 5912d63
     - full sign-off run, same database
     - 4
     - -1.071 (sign-off's extraction)
     - -11.31
     - met
     - -0.047 slow (1), -0.037 typical (1), -0.030 fast (2)
     - 0
     - 0
     - 93,137
     - 1.823
   * - `eco2_trial`_
     - 5912d63
     - second ECO round by hand
     - 4
     - -1.252 (sign-off's extraction)
     - -5.157
     - met
     - met
     - 0
     - not run
     - -
     - -
   * - `eco_3`_
     - 5912d63
     - two ECO rounds, final and GDS
     - 4
     - -0.665 (sign-off's extraction, precheck_3); -0.216 (flow's)
     - -3.783
     - met
     - -0.034 fast (2); recovery in shift -0.408 (48)
     - 0
     - 0
     - 93,277
     - 1.825

   * - `clock_power_1`_
     - 5912d63
     - clock tree, power dry run
     - 4
     - -0.014 (-0.047 with d492996's tree)
     - -0.014
     - +6.575
     - +0.024 slow, +0.027 fast
     - -
     - -
     - 91,419
     - 1.783

   * - `power_cts_4`_
     - 26bc9c3
     - clock tree, power dry run
     - 4
     - -0.188
     - -0.211
     - +6.688
     - +0.023 slow, +0.028 fast
     - -
     - -
     - -
     - -

   * - `clock_power_2`_ (trial, not in the flow)
     - 26bc9c3
     - clock tree, power dry run
     - 4
     - -0.128 (-0.188 with 5b327de's tree)
     - -0.128
     - +6.688
     - +0.026 slow, +0.028 fast
     - -
     - -
     - 90,898
     - 1.647

   * - `route_3`_
     - 26bc9c3
     - detailed route
     - 4
     - -0.057 (global route); -2.129 (sign-off's extraction of the detailed route)
     - -0.090; -22.593
     - +6.677
     - -0.404 slow (71), -0.047 fast (47), sign-off's extraction
     - 0
     - 0
     - 84,452 placed
     - 1.539
   * - `eco_4`_
     - 26bc9c3
     - two ECO rounds, final and GDS
     - 4
     - -0.115 (sign-off's extraction, precheck_4); +0.349 (flow's)
     - -0.115
     - met
     - -0.107 slow (2), -0.060 typical (1), -0.018 fast (2)
     - 0
     - 0
     - 93,501
     - 1.817
   * - `signoff_4`_
     - 26bc9c3
     - full sign-off run, same database as eco_4
     - 4
     - -0.115 (sign-off's extraction)
     - -0.115
     - met
     - -0.107 slow (2), -0.060 typical (1), -0.018 fast (2)
     - 0
     - 0
     - 93,501
     - 1.817
   * - `eco_5`_
     - 26bc9c3
     - two ECO rounds with the SRAM output check, final, GDS and fill
     - 4
     - met (sign-off's extraction, precheck_5); +0.365 (flow's)
     - 0
     - met
     - -0.107 slow (2), -0.060 typical (1), -0.018 fast (2)
     - 0
     - 0
     - 93,549
     - 1.817
   * - `hold_1`_ (eco_5 and the hold stage)
     - 26bc9c3
     - hold stage
     - 4
     - +0.003
     - 0
     - met
     - +0.040 (every mode and corner)
     - 0
     - 0
     - 93,562
     - 1.817
   * - `route_4`_ (flow of 897c52f)
     - 562c8f4
     - detailed route
     - 4
     - +0.009 (global route)
     - 0
     - +6.489
     - +0.039 slow, +0.023 fast (global route)
     - 0
     - 0
     - 92,584
     - 1.800
   * - `route_5`_ (flow of 2bab539, taps of taps_1)
     - 562c8f4
     - detailed route
     - 4
     - +0.009 (global route)
     - 0
     - +6.489
     - +0.039 slow, +0.023 fast (global route)
     - 0
     - 0
     - 92,584
     - 1.800

   * - `signoff_5`_
     - 562c8f4
     - full sign-off run (SIGNOFF PASS) on route_5's final database
     - 4
     - +0.0196 (sign-off's extraction)
     - 0
     - met
     - +0.0408 slow, +0.0668 typical, +0.0333 fast
     - 0
     - 0
     - 93,040
     - 1.808

   * - `route_6`_ (flow of route_5)
     - 81db7d1
     - global route, failed (GRT-0232 after repair)
     - 4
     - -6.109 (global route, before repair)
     - -374.444
     - +6.378
     - -1.795 slow, -1.251 fast (global route, before repair)
     - 0 first route; too high after repair
     - -
     - -
     - -

   * - `route_7`_ (flow of 99361b7, south strip of bank 0 blocked)
     - 81db7d1
     - filled GDS
     - 4
     - +0.073 (sign-off's extraction after ECO round 2)
     - 0
     - +6.595
     - +0.037 slow, +0.046 typical, +0.049 fast (after the hold stage)
     - 0
     - 0
     - 105,042
     - 1.996

   * - `signoff_6`_
     - 81db7d1
     - full sign-off run (SIGNOFF FAIL: electrical, clocks, drc density) on route_7's final database
     - 4
     - +0.0727 (sign-off's extraction)
     - 0
     - met
     - +0.0372 slow, +0.0464 typical, +0.0392 fast
     - 0
     - 2 (AFil.g, AFil.g2)
     - 105,042
     - 1.996
   * - `route_8`_ (route_7 to ECO round 2, hold stage and fill of 83694da)
     - 81db7d1
     - filled GDS
     - 4
     - +0.073 (sign-off's extraction after ECO round 2)
     - 0
     - +6.595
     - +0.037 slow, +0.046 typical, +0.030 fast (after the hold stage)
     - 0
     - 0
     - 105,063
     - 1.996

   * - `signoff_7`_
     - 81db7d1
     - full sign-off run (SIGNOFF PASS) on route_8's final database
     - 4
     - +0.0616 (sign-off's extraction)
     - 0
     - met
     - +0.0372 slow, +0.0464 typical, +0.0389 fast
     - 0
     - 0
     - 105,063
     - 1.996
   * - `release_1`_ (clean checkout of 9f5012a, release 1.0)
     - 81db7d1
     - flow, views and full sign-off run (SIGNOFF PASS), databases equal to route_8's
     - 4
     - +0.0616 (sign-off's extraction)
     - 0
     - met
     - +0.0372 slow, +0.0464 typical, +0.0389 fast
     - 0
     - 0
     - 105,063
     - 1.996
   * - `clock_tree_1`_ (trees d1, d2 and d3 from release 1.0's placement)
     - 81db7d1
     - clock tree and global route
     - 4
     - -0.004 (d2, tree stage); -0.009 (d2, global route)
     - -0.004
     - +6.3
     - +0.030 slow, +0.028 fast (d2, tree stage)
     - 0
     - -
     - -
     - -
   * - `route_9`_ (d2's tree, 77987de to c669105)
     - 81db7d1
     - filled GDS
     - 4
     - +0.0531 (sign-off's extraction, signoff_8)
     - 0
     - met
     - +0.067 slow, +0.058 typical, +0.005 fast
     - 0
     - 0
     - 105,709
     - 1.854

   * - `route_10`_ (repaired RTL, c80552c to 5e086b0)
     - c80552c
     - filled GDS
     - 4
     - +0.0587 (sign-off's extraction, signoff_9)
     - 0
     - met
     - +0.0498 slow, +0.0379 typical, +0.0331 fast
     - 0
     - 0
     - 114,232
     - 1.995

   * - `route_11`_ (RTL 744e944, fba5df2)
     - 744e944
     - filled GDS
     - 4
     - +0.0647 (sign-off's extraction, signoff_10)
     - 0
     - met
     - +0.0404 slow, +0.0434 typical, +0.0350 fast
     - 0
     - 0
     - 114,268
     - 1.994

   * - `route_12`_ (RTL 5497edc, 257a84b)
     - 5497edc
     - filled GDS
     - 4
     - +0.042 (closing stage's own view)
     - 0
     - met
     - -0.037 fast at sign-off (signoff_11, one scan input path); +0.044 slow
     - 0
     - 0
     - 120,223
     - 2.066

   * - `route_13`_ (route_12 with the fast-corner hold stage, b8d598c)
     - 5497edc
     - filled GDS
     - 4
     - +0.0414 (sign-off's extraction, signoff_12)
     - 0
     - met
     - +0.0442 slow, +0.0557 typical, +0.0278 fast
     - 0
     - 0
     - 120,230
     - 2.066

   * - `clock_power_3`_ (route_13's placement, tree settings of 33a152d)
     - 5497edc
     - clock tree, power dry run
     - 4
     - -0.048 (-0.014 with route_13's tree)
     - -0.078
     - +6.481
     - +0.025 slow, +0.025 fast
     - -
     - -
     - 115,778
     - 1.994

   * - `route_14`_ (clock tree of clock_power_3, setup stage)
     - 665c6a6
     - filled GDS
     - 4
     - -0.034 (setup stage's own view, slow corner alone)
     - -0.034
     - met
     - +0.039 slow (setup stage's view), +0.040 fast (fast-corner hold stage)
     - 0
     - 0
     - 120,434
     - 2.064

   * - `route_15`_ (repairs for the failing sign-off checks, two setup rounds)
     - 9992ff8
     - filled GDS
     - 4
     - +0.028 (signoff_15)
     - 0
     - met
     - +0.041 (signoff_15, worst corner)
     - 0
     - 0
     - 122,278
     - 2.078

.. _synth_sizing: synth_sizing.rst
.. _place_1: place_1.rst
.. _cts_grt_1: cts_grt_1.rst
.. _grt_2: grt_2.rst
.. _route_1: route_1.rst
.. _eco_1: eco_1.rst
.. _signoff_1: signoff_1.rst
.. _route_2: route_2.rst
.. _eco_2: eco_2.rst
.. _signoff_2: signoff_2.rst
.. _signoff_3: signoff_3.rst
.. _eco2_trial: eco2_trial.rst
.. _eco_3: eco_3.rst
.. _clock_power_1: clock_power_1.rst
.. _power_cts_4: power_cts_4.rst
.. _clock_power_2: clock_power_2.rst
.. _clock_power_3: clock_power_3.rst
.. _route_3: route_3.rst
.. _eco_4: eco_4.rst
.. _signoff_4: signoff_4.rst
.. _eco_5: eco_5.rst
.. _hold_1: hold_1.rst
.. _route_4: route_4.rst
.. _route_5: route_5.rst
.. _signoff_5: signoff_5.rst
.. _route_6: route_6.rst
.. _route_7: route_7.rst
.. _signoff_6: signoff_6.rst
.. _route_8: route_8.rst
.. _signoff_7: signoff_7.rst
.. _release_1: release_1.rst
.. _clock_tree_1: clock_tree_1.rst
.. _route_9: route_9.rst
.. _route_10: route_10.rst
.. _route_11: route_11.rst
.. _route_12: route_12.rst
.. _route_13: route_13.rst
.. _route_14: route_14.rst
.. _route_15: route_15.rst

Bench runs that decided something: `bench_fft_reset <bench_fft_reset.rst>`_,
`bench_survivors <bench_survivors.rst>`_, `bench_gate <bench_gate.rst>`_ and, for the
refresh-anchor and walker-loss segments that the design fails, `bench_hazards <bench_hazards.rst>`_. The
walker segment of ``corners``, which reaches the walker's backward reads of extension words and
its marks ahead of the walk, has the run record `bench_walker <bench_walker.rst>`_, and the
marks segment after it, which reaches a mark in its decode cycle, two held marks and an unknown
time, has `bench_walker2 <bench_walker2.rst>`_. The overwrite segment after that, a backward
read whose word after the marked sample is replaced before it is read, has
`bench_walker3 <bench_walker3.rst>`_. The bound on the first record after an empty
estimator under clustered arrival, and the segment of ``bursts`` that ends windows in such
traffic, have `bench_first_exit <bench_first_exit.rst>`_. The survivors of the mutants draw on
the repaired RTL, with the wrapped-age segment of ``corners``, are in
`bench_survivors2 <bench_survivors2.rst>`_. The own-run segments of ``low_rate``, where one
carrier's run meets the replay of its own earlier run while seven bursts at 2.8 Msym/s wait,
the closing-run segment of design review X2, and the bench time, have
`bench_run_hold <bench_run_hold.rst>`_. The parking segment of ``low_rate``, where both of stage
3's parking places are taken and a third carrier's run holds stage 3, and the survivors 2, 90
and 110 of the draw on 665c6a6, have `bench_give_back <bench_give_back.rst>`_. A stream within
the port rules in which five such holds in a row make four of eight records at 3.5 Msym/s late
is in `probe_parking <probe_parking.rst>`_, and the two parked-hold segments of ``low_rate`` that
carry that stream at 3.5 and 2.8 Msym/s, which fail on 665c6a6 and pass on 9992ff8, are in
`bench_parking_holds <bench_parking_holds.rst>`_. Own checks:
`own_checks_1 <own_checks_1.rst>`_, and on the routed netlist in signoff_1. Power by clock
domain after the tree: `power_cts_2 <power_cts_2.rst>`_, with the estimator gated by its
work `power_cts_3 <power_cts_3.rst>`_, `clock_power_1`_ for the ungated tree, and `power_cts_4`_
for both together, and the trial `clock_power_2`_ for the gated trees. The trunks below the root gates and the tree
builder's buffer step and gate clusters: `clock_power_3`_. The power check's averaging windows: `power_window_1 <power_window_1.rst>`_, and on the routed
netlist of 26bc9c3: `power_route_1 <power_route_1.rst>`_. The hand-off power and IR reports for the three loads, tried on the same route:
`power_reports_1 <power_reports_1.rst>`_. The kit's density rules on the final GDS of eco_4, which sign-off's DRC leaves out:
`density_1 <density_1.rst>`_, and on the same GDS after metal fill: `fill_1 <fill_1.rst>`_.
The RTL change that writes the register bits synthesis removed as constants, with the rtl
check on its floorplan netlist: `rtl_fp <rtl_fp.rst>`_.
The RTL change that answers the bench runs ``corners`` and ``enable`` (FFT result room and
refresh anchors), with its function, mutants and synthesis figures: `rtl_fix_1 <rtl_fix_1.rst>`_.
The RTL repairs of six cases that failed at the ports of 81db7d1, with their tests:
`rtl_fix_2 <rtl_fix_2.rst>`_.
Window reads ahead of the walker and stage 1 passing over a carrier in a run, with the stream
simulations, the bench segments and the review's findings: `rtl_fix_3 <rtl_fix_3.rst>`_.
A stage that gives a burst back when its carrier's run meets the replay, with the own-run
segments' leads before and after and the mutants draw: `rtl_fix_5 <rtl_fix_5.rst>`_.
Stage 3 parking its bursts in their queue entries and restarting parked carriers in turn, with
the probe_parking streams before and after, the deadline bound counted again, the mutants draw
and synthesis: `rtl_fix_6 <rtl_fix_6.rst>`_.
A give-back before the window's 32nd word taking its words back (FFT rewind, stage 3 restart)
and the wait for the run from the 32nd word on, with the give-back segments before and after,
stage 3's trace, the cost of the wait to the deadline bound, the checks and synthesis:
`rtl_fix_7 <rtl_fix_7.rst>`_.
The hand-off views, their check and the integration figures on eco_5: `views_1 <views_1.rst>`_.
The supply taps that a chip strap can reach, through the power-grid stage and placement:
`taps_1 <taps_1.rst>`_.
