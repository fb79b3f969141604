route_11: the RTL of rtl_fix_3 with the mended closing and fill stages
======================================================================

``make hold`` at commit 744e944 (RTL of `rtl_fix_3 <rtl_fix_3.rst>`_) from route_10's build
folder, every stage from synthesis since the RTL changed, then ``make final`` with the closing
stage and the fill stage of this session. Flow, constraints and outline are otherwise route_10's.
Thread counts are the Makefile's (4, and 12 for routing and the ECO stages). Bench, mutants,
a design review and sign-off checks of route_10's database ran beside the flow.

.. list-table:: Stages (clk at the slow corner, hold at slow / typical / fast where read)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - synthesis to placement
     - 96 + 9 + 4 + 47 + 256
     - 165,493 synthesized cells; 103,255 placed cells at 59.56%
   * - clock tree
     - 966
     - setup -0.043 ns (2), hold +0.015 ns slow, placement estimates
   * - global route
     - 789
     - setup -0.094 ns (9), hold -0.098 ns slow and -0.085 ns fast (29), no overflow
   * - detailed route
     - 2,384
     - 0 violations; sign-off's extraction (396 s): setup -1.151 ns (92), hold -0.461 /
       -0.270 / -0.167 ns
   * - ECO round 1
     - 2,079
     - sign-off's extraction of its result (407 s): setup -0.183 ns (11), hold -0.263 /
       -0.104 / -0.043 ns
   * - ECO round 2
     - 1,412
     - sign-off's extraction of its result (390 s): setup -0.088 ns (1), hold -0.112 / -0.013
       / -0.035 ns
   * - hold stage
     - 1,094
     - 9 chained repair buffers removed; setup -0.088 ns (1), hold +0.033 / +0.037 / +0.030
       ns on the stage's own view
   * - closing stage
     - 597
     - setup +0.065 ns, hold +0.033 / +0.039 / +0.030 ns on the stage's own view
   * - final database, GDS, fill
     - 111, 16, 593
     - 114,268 cells at 62.71% utilization, 336 antenna diodes, 0 router and 0 antenna
       violations (``reports/final_summary.txt``)

The closing stage
-----------------

The stage's treatment of port registers changed this session. On route_10's hold database it
left 18 late ``east_rec_data`` registers where they were, because the net above their leaf
buffer was full, and gave ``mbist_done`` and ``mbist_fail`` one buffer each, so sign-off read a
port skew of 0.875 ns (signoff_9). The stage now looks first for another clock net of the
register's gated branch near the mean and within 100 um. Failing that, an early register gets
delay cells until it is within 0.2 ns, and late registers get a new ``sg13g2_buf_8`` of their
own from the deepest net above their leaf that has room and an arrival early enough, or hang on
such a net directly where a new buffer would leave them too late. Run on route_10's hold
database (outside the main build folder), it put the 20 late registers on 3 new branches and
gave the two early ones two ``sg13g2_dlygate4sd3_1`` each, and the sign-off command's
``clocks`` check on that result passed every item, port skew 0.447 ns (run ``--only clocks``).

On route_11 the first version left ``marked_time[94]`` and ring 5's walker ``spare_time[2]``
+0.71 and +0.68 ns late. They sit behind a synthesized clock gate whose own output arrives
0.29 ns after the mean, so no buffered branch above them came within the window. The direct
hang on the gate's output net was added and the stage run again.

On route_11 the stage, run again, moved those two to the gate's output net (about +0.32 ns),
moved ``u_ring0.u_walker.ext_valid`` (+0.504 ns) to a leaf net of its branch 25 um away, and
gave 8 early registers 10 delay cells (``mbist_done`` -0.569 ns, ``mbist_fail`` -0.621 ns, two
FFT shift-line registers about -0.93 ns, among them).

Fill
----

Metal2 fill gets bars across the routing direction and short bars after the usual passes, at
the minimum filler space of 0.42 um. On route_10's GDS the fill rose from 16.4% to 19.4% of the
die and Metal2 density from 34.50% to 37.50% (measured by a KLayout script outside the
repository). A first version also had bars of 14.4 um, which passed M2.j in the sign-off
command's ``drc`` on route_10's GDS but broke M2Fil.a2, the maximum filler width of 5 um,
8,276 times, so they were taken out.

.. image:: route_11.png

Sign-off (signoff_10)
---------------------

``make signoff``'s steps at commit fba5df2: ``make views-models`` and ``make views-commit
VIEWS_RUN=route_11``, then ``signoff run signoff/sukkur_bde.toml -j 10 --record`` beside
``make own-checks``, ``make views-power`` and ``make check-views``. The run took about 5,800 s,
5,739 of them in ``drc``.

.. code-block:: text

   PASS  clocks       32 of 32 items passed, 740 s
   PASS  drc          3 of 3 items passed, 5739 s
   PASS  mutants      2 of 2 items passed, 1360 s
   OPEN  size         1 of 2 items passed, 60 s
   SIGNOFF OPEN sukkur_bde (not signed off): 30 passed; open: size; not applicable: frozen, levels, record

Port skew read 0.471 ns in func and mbist at the slow corner (``u_ring0.u_walker.issue_addr[8]``
at +0.471 ns, just inside the closing stage's 0.47 ns window), setup slack +0.0647 ns in func and
mbist and +0.126 ns in shift and capture, and hold +0.0404 / +0.0434 / +0.0350 ns at the slow,
typical and fast corners. Full-load power read 47.213 mW and IR drop 0.28% on each rail.
Mutants caught 28 of 30 (all) and 18 of 20 (control), survivors 0, 17, 90 and 103. The own
checks passed (idle 6.9% and two carriers 36.5% of full load, 98.5% of flops gated), and so
did the view check (590 s). A CI dry run of ``.ci/run`` on a clean clone of fba5df2 passed 7 of 7
(about 780 s).
