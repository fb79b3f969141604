route_12: the RTL of rtl_fix_4
==============================

``make hold`` and then ``make final`` at RTL commit 5497edc (`rtl_fix_4 <rtl_fix_4.rst>`_) in
route_11's build folder, every stage from synthesis since the RTL changed. Flow, constraints,
outline, closing and fill stages are route_11's. Thread counts are the Makefile's (4, and 12 for
routing and the ECO stages). Two earlier starts on 247104a and 10dc194 were stopped during the
clock-tree stage, the second because ``ring_running_reg`` was the worst endpoint at placement
(-0.32 ns), which 5497edc registers away.

.. list-table:: Stages (clk at the slow corner, hold at slow / typical / fast where read)
   :header-rows: 1

   * - stage
     - time (s)
     - after the stage
   * - synthesis to placement
     - 130 + 12 + 7 + 66 + 360
     - 175,334 synthesized cells at 59.00%; 108,590 placed cells at 60.70%, setup -0.103 ns
       (82) on placement estimates
   * - clock tree
     - 1,116
     - setup -0.014 ns (7), hold +0.026 ns slow and +0.007 ns fast, placement estimates
   * - global route
     - 2,334
     - setup -0.046 ns (10), hold -0.258 ns slow (23), no overflow
   * - detailed route
     - 2,481
     - 0 violations; sign-off's extraction (396 s): setup -1.243 ns (83), hold -0.738 /
       -0.399 / -0.174 ns
   * - ECO round 1
     - 2,045
     - sign-off's extraction of its result (447 s): setup -0.234 ns (34), hold -0.089 ns slow
   * - ECO round 2
     - 2,107
     - sign-off's extraction of its result (366 s)
   * - hold stage
     - 787
     - 73 chained repair buffers removed; setup -0.244 ns (3), hold +0.044 ns slow on the
       stage's own view
   * - closing stage
     - 403 + 609
     - 3 late port registers moved up the tree, 8 delay cells; setup +0.042 ns, hold +0.044 /
       +0.057 / +0.025 ns on the stage's own view
   * - final database, GDS, fill
     - 114, 17, 677
     - 120,223 cells at 64.05% utilization, 394 antenna diodes, 0 router and 0 antenna
       violations (``reports/final_summary.txt``)

Global route took three times route_11's 789 s. The router itself ran 91 s of it (its log), and
the rest went to the stage's repairs and reports, not broken down further. The
detailed route and both ECO rounds took about as long as route_11's, and the closing stage met
setup and hold at every corner on its own view.

.. image:: route_12.png

The picture is the routed final database (``flow/scripts/image.py``, stage 9_final).

The sign-off command's full run on this database (signoff_11, with ``--record``, started at
commit 257a84b) was stopped with the session before ``drc``, ``rtl``, ``faults``, ``goals`` and
``record`` had ended. ``slack`` failed on one hold path at the fast corner in all four modes,
``scan_in[6]`` to ``u_est.u_uw.rows[0].entries[73]_reg/SCD`` at -0.037 ns, which the closing
stage's own view had read as met, and ``size`` was open. The 24 other checks that ended passed.
`route_13 <route_13.rst>`_ finds the cause and adds the fast-corner hold stage.
