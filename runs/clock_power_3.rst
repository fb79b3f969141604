Clock trunks below the root gates
=================================

route_13 reads 50.61 mW in signoff_12 against the 50.4 mW goal, and 18.96 mW of it is the
clock network. Most of that sits in the trunks from the root gates of ``clk_ctl`` to the 691
clock gates that synthesis inserted, which run through the whole workload. This record
finds why those trunks hold so many buffers and changes the tree builder's settings in
``flow/sukkur_bde/clock.tcl``.

We ran the tree stage (``flow/scripts/cts.tcl``) again on a copy of route_13's
``5_place.odb`` (RTL 5497edc) for each setting below, at four threads, each in a build folder
of its own. route_13's own ``6_cts.odb`` is the baseline. Power is estimated with the sign-off
run's setup on route_13, that is the kit's slow Liberty, the SRAMs' power views and the
full-load activity of the workload simulation, but with placement parasitics
(``estimate_parasitics -placement``) on every database. The totals are therefore below
sign-off's and only the differences count. Tree buffer names change from one tree to the next,
so each clock buffer and delay cell takes the activity of the clock gate or port above it
rather than that of its own name in the activity file. On the baseline this split gives the
following.

.. list-table:: Baseline ``clk`` tree at full load (route_13 ``6_cts.odb``, 47.60 mW in all)
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - tree and delay buffers above the root gates
     - 190
     - 1.43
   * - tree buffers below the root gates, down to the synthesized gates
     - 1,306
     - 6.69
   * - delay buffers there
     - 648
     - 2.81
   * - buffers there that drive one load (both kinds)
     - 662
     - 2.45
   * - synthesized clock gates
     - 691
     - 0.95
   * - buffers below the synthesized gates
     - 4,198
     - 4.64

Causes
------

The trunks are long and finely cut. The root gates sit on a 40 um circle at the die's centre,
while the gates that synthesis inserted lie beside their registers, 400 to 1,400 um away for
the rings and from x = 30 to 2,339 um for the 166 gates of ``u_gate_est``. The tree builder
counts the buffer distance in whole steps of 37.8 um, rounded down (its log reads ``Distance
between buffers: 2 units (100 um)``, and 5 units for 200 um), so the flow's 100 um put a buffer
every 75.6 um. Between a root gate and a synthesized gate there were 4 to 27 buffers, most
often 14 and, for the far gates, 23 to 25. Of the 1,954 buffers in that part, 638 are such
segment buffers.

The builder also treats each synthesized gate as a macro sink, and it groups macro sinks by
four (``Macro sinks will be clustered in groups of up to 4``), where registers go by eight.

Balancing then pads everything to the slowest branch. ``u_gate_est`` and rings 6 and 7 reach
their gates at 1.19 to 1.45 ns and their registers 4.5 to 4.9 ns later, while the gate of
``u_gate_east`` sees the clock at 4.15 ns. The builder reported ``inserted 919 delay buffers``
for ``clk``, 648 of them below the root gates, and 467 of those drive one load, because they
form chains. They are most of the fanout-1 buffers that route_13's record counts. Of the 662
below the root gates at the tree stage, 467 are such chains, 98 are segment buffers on straight
runs and 82 are macro tap and lead cells. A shorter trunk to the slowest gates therefore saves
its own buffers and part of every other branch's padding. The macro lead cell between each ring
gate and its registers adds to the rings' depth, but the SRAMs must lead their registers, so it
stays.

Two other causes were weighed without a run and left alone. Raising
``clock_gate_min_flops`` removes a gate but not the trunk to its registers, which then see
the full clock. A register draws about 1.3 uW at the full clock here (the ungated registers of
clock_power_1), while all 691 gates together draw 0.95 mW, so fewer gates cost power at full
load. Half of the 733 gates in the netlist (368) serve 12 registers or fewer. Moving the root
gates toward their registers would move the trunk above the gate, where it also runs in idle,
and full load would gain nothing.

Trials
------

Each trial changes the baseline's settings as named. Builder buffers and delay buffers are the
sums of the builder's own lines (``CTS-0018``, ``CTS-0036``). Slack, latency and port offsets
come from the stage's ``cts_slack.txt`` and ``cts_clock.txt``, and the skew from
``cts_skew.txt``, whose setup skew is set by the root gates' enable registers. The register
spread is the latest minus the earliest ``clk`` register. The fanout figure is the number of
clock drivers over the limit of 8 in ``cts_drv.txt``. Slew is counted over every ``CLK`` pin at
the typical corner on placement parasitics.

.. list-table:: Tree stage on route_13's placement
   :header-rows: 1

   * - figure
     - baseline
     - A
     - B
     - C
     - G
     - I
     - J
   * - setting
     - route_13's tree (100 um, gates by four)
     - 200 um
     - A, ``sg13g2_buf_2`` as root and delay buffer
     - A, gates by eight
     - C, branch-point buffers from 80 um
     - C, fanout split
     - I, gate clusters within 200 um
   * - builder buffers / delay buffers
     - 5,513 / 919
     - 4,857 / 828
     - 4,857 / 1,250
     - 4,745 / 611
     - 6,009 / 776
     - 4,745 / 611, and 10 split
     - 4,802 / 652, and 10 split
   * - full load, all cells (mW)
     - 47.60
     - 46.23
     - 45.21
     - 45.43
     - 47.74
     - 45.43
     - 45.38
   * - clock group (mW)
     - 16.8
     - 15.4
     - 14.4
     - 14.7
     - 16.9
     - 14.7
     - 14.7
   * - below the root gates, tree buffers (count, mW)
     - 1,306, 6.69
     - 1,092, 6.00
     - 1,099, 5.54
     - 981, 5.60
     - 1,232, 6.54
     - 980, 5.59
     - 1,036, 5.73
   * - below the root gates, delay buffers (count, mW)
     - 648, 2.81
     - 580, 2.61
     - 916, 2.62
     - 464, 2.38
     - 607, 2.87
     - 464, 2.38
     - 480, 2.30
   * - below the synthesized gates (mW)
     - 4.64
     - 4.23
     - 3.62
     - 4.23
     - 4.98
     - 4.23
     - 4.23
   * - most buffers from a root gate to a synthesized gate
     - 27
     - 22
     - 29
     - 19
     - 23
     - 19
     - 21
   * - ``clk`` registers at slow, mean (min to max, ns)
     - 5.951 (5.048 to 6.778)
     - 5.817 (4.920 to 6.565)
     - 6.247 (5.132 to 7.352)
     - 5.207 (4.157 to 6.087)
     - 5.784 (4.606 to 6.767)
     - 5.212 (4.157 to 6.087)
     - 5.107 (4.380 to 5.871)
   * - register spread at slow (ns)
     - 1.730
     - 1.645
     - 2.220
     - 1.930
     - 2.161
     - 1.930
     - 1.491
   * - setup skew in ``cts_skew.txt`` (ns)
     - 5.57
     - 5.33
     - 5.60
     - 5.18
     - 5.67
     - 5.18
     - 5.01
   * - port registers against the mean, slow / fast (ns)
     - -0.032 to +0.355 / +0.011 to +0.152
     - -0.134 to +0.347 / -0.022 to +0.151
     - -0.171 to -0.152 / -0.017 to +0.017
     - +0.290 to +0.301 / +0.156 to +0.162
     - +0.253 to +0.360 / +0.128 to +0.159
     - +0.286 to +0.297 / +0.154 to +0.160
     - +0.087 to +0.428 / +0.069 to +0.184
   * - port registers found
     - 45
     - 46
     - 30
     - 29
     - 45
     - 29
     - 52
   * - ``clk`` setup at slow, WNS / TNS (endpoints)
     - -0.014 / -0.048 (7)
     - -0.020 / -0.025 (2)
     - -0.088 / -0.220 (7)
     - -0.017 / -0.085 (10)
     - -0.028 / -0.058 (3)
     - -0.017 / -0.083 (10)
     - -0.048 / -0.078 (6)
   * - ``clk`` hold, slow / fast (ns)
     - +0.026 / +0.007
     - +0.028 / +0.023
     - +0.030 / +0.024
     - +0.023 / +0.028
     - +0.017 / +0.014
     - +0.023 / +0.028
     - +0.025 / +0.025
   * - hold buffers, first hold repair
     - 32
     - 20
     - 215
     - 1,235
     - 39
     - 1,204
     - 416
   * - clock drivers over fanout 8
     - 0
     - 4
     - 4
     - 4
     - 0
     - 0
     - 0
   * - cells, area (mm2)
     - 117,293, 2.017
     - -
     - -
     - -
     - -
     - -
     - 115,778, 1.994
   * - ``CLK`` pins over 150 ps at typical (synthesized gates)
     - 224 (3)
     - 208
     - -
     - 239 (35)
     - -
     - -
     - 207 (3)

The longer step alone (A) takes 1.38 mW off, mostly in the trunks below the root gates, and
the deepest path from a root gate to a synthesized gate falls from 27 buffers to 22. Gates by
eight (C) take another 0.80 mW, since fewer leaf buffers and shorter trunks also need 116 fewer
delay buffers below the root gates. The balance target falls with them, and the registers'
mean insertion delay at slow drops from the baseline's 5.95 ns to 5.21 ns.

Trial B makes the delay buffers ``sg13g2_buf_2``, since the builder balances with its root
buffer. It saves 1.0 mW against A but adds 0.43 ns of insertion delay and 0.58 ns of register
spread, and setup at the slow corner falls to -0.088 ns. It was not taken further.

A longer buffer step leaves the short branches of a compact register tree without a buffer.
In A and C the root buffers of four synthesized gates' trees drive 16 or 32 leaf buffers
(``clkbuf_0__157118_/X`` with 32), which the kit's fanout limit of 8 does not allow. Asking the
builder for branch-point buffers (``-branching_point_buffers_distance``, trial G) mends that
but adds more buffers than the longer step removes, and G draws more than the baseline. The
flow instead splits any clock driver with more than eight loads once the tree is built, one
more buffer for each eight loads, grouped by location (I). On route_13's placement that adds
10 buffers below those four drivers, and the power stays as in C.

Clusters of eight gates up to 1,569 um across (C and I) put 32 more synthesized gates' clock
pins over 150 ps at the typical corner, up to 0.32 ns, and the hold repair then added about
1,200 delay cells. A cluster diameter of 200 um for the gates (J) leaves three gates over
150 ps as in the baseline (up to 0.22 ns, and one at 0.69 ns that no trial changes), 416 hold
buffers and the smallest register spread of all trials, and it draws 0.05 mW less than I.

The change
----------

``flow/sukkur_bde/clock.tcl`` now builds the tree with a buffer distance of 200 um, groups the
synthesized gates by eight within 200 um, and splits clock drivers over eight loads (trial J).
At the tree stage of route_13's placement the estimate falls from 47.60 to 45.38 mW
(-2.22 mW), and the clock group from 16.8 to 14.7 mW. Hold is met at both corners, and the
registers' spread and insertion delay are smaller.

What is worse: setup at the slow corner is -0.048 ns against -0.014 ns (6 endpoints against 7),
and the latest port register is 0.428 ns after the mean at slow against 0.355 ns. The flow's
later stages (the ECO rounds and the closing stage) work on both, but how far they get is not
known until a routed run. The hold repair added 416 delay cells against 32.

Not measured
------------

Everything after the tree stage. Global and detailed routing, the ECO rounds, the hold and
closing stages and the sign-off command's extraction were not run on any trial, so the saving
at sign-off is not known. It is an estimate from placement parasitics with route_13's activity
carried over to the new buffers. Setup, hold and the clock-pin slew at sign-off come after
those repairs, so the tree stage's figures only show where each trial starts. The idle and
two-carrier loads, hold at the typical corner, the sign-off command's port skew (0.421 ns on
route_13 against 0.5 ns) and the new RTL's placement were not checked. Trials D (C at 300 um) and E (C with ``sg13g2_buf_2``) were stopped before their
results, and B, G and I have no slew count.
