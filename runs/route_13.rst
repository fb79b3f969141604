route_13: route_12 with the fast-corner hold stage
=================================================

route_12's stages up to the hold stage, then ``make final`` at commit b8d598c in the same build
folder, RTL 5497edc (`rtl_fix_4 <rtl_fix_4.rst>`_). The commit adds the fast-corner hold stage
(``make fast``, ``flow/scripts/fast_hold.tcl``) between the closing stage and the final stage,
and moves the closing stage's extraction into ``flow/scripts/parasitics_db.sh``, which changed
that stage's key, so the extraction and the closing stage ran again. Thread counts are the
Makefile's (4, and 12 for the routing stages).

Why the stage
-------------

signoff_11, the sign-off command's run on route_12's final database, failed ``slack`` on one
hold path at the fast corner in all four modes: ``scan_in[6]`` to
``u_est.u_uw.rows[0].entries[73]_reg/SCD``, -0.0366 ns. The closing stage had read +0.025 ns of
fast hold on its own view. In signoff_11's report the input delay counts from the clock pin of
``u_ring_wr.write_pointer[12]_reg`` (2.257 ns at the fast corner), the register that the
sign-off command's ``sdc.tcl`` picks for the mean clock arrival, and the endpoint's clock pin is
reached at 2.560 ns.

Both endpoints count as port registers, since a scan input reaches them through buffers
alone, and the closing stage had put delay cells in front of their clock pins to bring them
nearer the mean arrival (``entries[73]_reg`` 0.617 ns early, one ``sg13g2_dlygate4sd3_1``;
``line[303]_reg`` 0.832 ns early, two cells). A later capture clock leaves an input path with
less hold, so the margin had to come from the closing stage's own view.

``sdc.tcl`` measures that arrival when the SDC is read. Every stage after the tree reads the SDC
when it opens its database and the sign-off command's extraction after that, so its port budgets
count from arrivals without the extracted wires. A session of the fast corner alone that reads
the extraction of 8_close and then the SDC again read -0.0366 ns on the same path and +0.0012 ns
on the next one (``scan_in[3]`` to ``u_est.u_fft.u_stage1.shift.line[303]_reg/SCD``), the two
values of signoff_11. Without the second read of the SDC the same session read +0.025 ns, the
closing stage's figure, so the order of SDC and extraction, not the number of corners in the
session, made the difference here. The stage still times one corner a session, as the sign-off
command does.

Stages
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - extraction of 8_hold, closing stage
     - 351 + 616
     - 8_close.odb byte for byte equal to route_12's (``cmp``)
   * - extraction of 8_close
     - 398
     - the sign-off command's ``parasitics`` check, 3 of 3 corners
   * - fast-corner hold stage
     - 1,233
     - fast corner alone: hold -0.037 ns (1 endpoint), setup +2.883 ns; 7 endpoints under the
       target of 0.04 ns, each given an ``sg13g2_dlygate4sd1_1`` (list below); slow corner alone:
       setup +0.041 ns before and after, hold +0.044 ns; 14 nets routed again, 0 router
       violations, 0 antenna violations
   * - final database, GDS, fill
     - 147, 17, 692
     - 120,230 cells at 64.05% utilization, 394 antenna diodes, 0 router and 0 antenna
       violations (``reports/final_summary.txt``)

.. list-table:: Delay cells of the fast-corner hold stage (``reports/fast_hold_cells.txt``)
   :header-rows: 1

   * - endpoint
     - fast hold before (ns)
     - from
     - slow setup (ns)
   * - ``u_est.u_uw.rows[0].entries[73]_reg/SCD``
     - -0.0366
     - ``scan_in[6]``
     - 3.278
   * - ``u_est.u_fft.u_stage1.shift.line[303]_reg/SCD``
     - +0.0012
     - ``scan_in[3]``
     - 3.300
   * - ``mem_wdata[27]_reg/D``
     - +0.0247
     - ``east_rec_data[27]_reg/Q``
     - 6.754
   * - ``u_est.u_derot.u_unit.out_tag[2]_reg/D``
     - +0.0303
     - ``u_est.u_derot.power_count[4]_reg/Q``
     - 6.293
   * - ``u_est.u_uw.queue[24]_reg/D``
     - +0.0381
     - ``u_est.load_a[0]_reg/Q``
     - 3.936
   * - ``u_est.u_fft.u_rotate1.im1[1]_reg/D``
     - +0.0394
     - ``u_est.u_fft.s1_im[0]_reg/Q``
     - 4.761
   * - ``mem_wdata[19]_reg/SCD``
     - +0.0399
     - ``east_rec_data[19]_reg/Q``
     - 6.622

The same stage run by hand on a copy of 8_close with four routing threads (outside the build,
for a first look) chose the same seven cells.

Sign-off
--------

The sign-off command's ``slack`` check alone on the final database
(``signoff run signoff/sukkur_bde.toml --only slack``, 395 s) passed 78 of 78 items: setup
+0.0414 ns (func and mbist, slow), +0.1608 ns (shift and capture, slow); hold +0.0442 ns slow,
+0.0557 ns typical, +0.0278 ns fast.

signoff_12, the sign-off command's full run on this final database with ``--record`` (started
at commit 3e2b1f3 after ``make views-models`` and ``make views-commit VIEWS_RUN=route_13``,
-j 10, 5,464 s for its longest check, ``drc``), ended **SIGNOFF FAIL**: 29 checks passed,
``goals`` failed and ``size`` is open. The own checks (``make own-checks``), ``make views-power``
and ``make check-views`` ran beside it and passed.

.. list-table:: signoff_12
   :header-rows: 1

   * - check
     - result
   * - ``goals``
     - **fail** on ``power_mw``: 50.611 mW at full load (run ``test=workload``, slow corner)
       against at most 50.4; burst cycles 85, record lead 881, pass-through 3,840, die area met
   * - ``size``
     - open: 85,179 cells without buffers and ties (175,324 synthesized) against 48,000
   * - ``slack``
     - 78 of 78: setup +0.0414 ns (func, mbist) and +0.1608 ns (shift, capture) at the slow
       corner; hold +0.0442 / +0.0557 / +0.0278 ns (slow / typical / fast)
   * - ``clocks``
     - 32 of 32, port skew 0.421 ns (``clk``, slow, against 0.5), 0 of 134 port registers over
   * - ``drc``, ``lvs``, ``antenna``, ``routing``
     - 3 of 3 with the kit's density rules, 11 of 11, 1 of 1, 6 of 6
   * - ``ir``, ``power``
     - 0.291% VDD and 0.297% VSS; 100% of 382,959 pins annotated
   * - ``gatesim``, ``equiv``, ``rtl``, ``faults``
     - 24 of 24, 6 of 6, 7 of 7, 2 of 2
   * - ``coverage``, ``mutants``
     - 99.03% lines, 98.05% branches; 27 of 30 (90%) and 18 of 20 control (90%), survivors
       3, 15, 17, 90 and 103

Power
-----

The power goal is 20% under release 1.0. signoff_10 read 47.21 mW on route_11 (RTL 744e944),
and signoff_12 reads 50.61 mW, 0.21 mW (0.4%) over the goal. The own power check shows the
same rise in the standard cells at full load (46.70 mW on route_11, 50.13 mW here). Of the
50.61 mW, the sign-off command's power report gives 18.96 mW to the clock network, 18.44 mW to
sequential cells, 8.03 mW to combinational cells and 5.19 mW to the SRAMs. Summed from its
instance table (``power/instances.tsv``), the ``clk`` tree's buffers take 12.55 mW
(5,528 ``clkbuf`` cells) and the tree's 682 balancing buffers (``delaybuf``) 3.48 mW. The rise
against route_11 was not split by block, since no instance table of signoff_10 was kept.

Walked from the ``clk`` port through buffers and clock gates on the final database, and summed
with the same table, the tree splits as follows. The 189 buffers ahead of any gate take
1.61 mW. The 2,048 buffers between the 52 gates of ``clk_ctl`` and the 691 gates that synthesis
inserted take 10.97 mW, and the 4,358 buffers behind those gates 5.15 mW. Of the 6,406 buffers
behind the gates of ``clk_ctl``, 832 drive a single load (3.15 mW). The gates themselves take 1.14 mW. Most of the clock power is therefore
in the trunks of the block-level gated clocks, which run during the whole workload.

Two downsizing trials on a copy of the final database, timed with the sign-off run's slow
extraction and activity (outside the flow, OpenROAD ``replace_cell``, no routing), measured
what sizing alone can give. Every ``sg13g2_sdfrbpq_2``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
off the clock network with 0.3 ns of setup slack or more (1,225 cells) one size down saved
0.098 mW. The 680 ``sg13g2_buf_4`` balancing buffers as ``sg13g2_buf_2`` saved 0.89 mW but took
hold to -0.81 ns, since they balance the tree. Meeting the goal by sizing alone therefore needs every data cell with slack to spare.

``flow/scripts/power_size.tcl`` does that as a stage after the fast-corner hold stage. It is not
in the Makefile's chain, since route_13 was built without it. It takes each data cell with a
smaller size of the same function one size down where the worst setup slack through it, in the
three settings of the test controls at the slow corner alone, is at least a threshold, then
gives swapped cells back on paths under a setup target, routes the changed nets again and
lists hold at the fast corner alone. Two trials ran on copies of route_13's 8_fast.odb with
earlier versions of the script. Their power is estimated with the sign-off run's power setup
(slow Liberty, its slow extraction of route_13 and its activity, which give 50.6115 mW for
route_13 itself), with the new sizes and without the new wires.

.. list-table:: Sizing trials
   :header-rows: 1

   * - threshold, target (ns)
     - restore on a path under the target
     - cells one size down
     - estimated power (mW)
   * - 0.15, 0.03
     - every swapped cell, 6 passes
     - 5,990 (1,790 restored)
     - 50.33
   * - 0.10, 0.02
     - the swapped cell with the longest delay, 30 passes, still restoring 4 a pass at the end
     - 7,180 (851 restored)
     - 50.28

The first trial also routed its 12,151 changed nets again (about 65 minutes at 12 threads,
with two rounds of antenna repair after 215 antenna violations) and ended with 0 router and 0
antenna violations and no hold miss at the fast corner alone (+0.040 ns). Its setup after
routing was not judged: its slow-corner report was timed without the test controls' case
analysis, which the committed script sets. Both estimates lie within 0.12 mW of the goal, too
close to stand without the new wires, so neither result was taken further. The goal needs
more than sizing, such as clock-tree work on the trunks of the block-level gated clocks or
less clock activity in the RTL, and a new closure.

Not done
--------

- The ECO rounds, the hold stage and the closing stage still read the SDC before the
  extraction, so their port paths are timed against the mean arrival without the extracted
  wires. Changing that changes every stage's key from the ECO rounds on and waits for the next
  run from synthesis; the fast-corner hold stage covers the fast corner's hold after them.
- The typical corner is not listed by the stage; its hold was +0.0557 ns at sign-off.

.. image:: route_13.png

The picture is the routed final database (``flow/scripts/image.py``, stage 9_final).
