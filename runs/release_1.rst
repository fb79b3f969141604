Release 1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 9f5012a (RTL 81db7d1), with
``build`` linked to an empty folder. The target built the flow from synthesis to the filled
GDS, the views and their check, then ran the sign-off command with the own checks and the
power and IR reports beside it. It started at 00:00:16 and ended at 03:30:19 on the chip
machine (15 cores, 47 GB), 12,603 s of wall time, with the thread counts of the Makefile
(4 for most stages, 12 for detailed route and the ECO rounds). The verdict:

.. code-block:: text

   signoff 4383 s
   SIGNOFF PASS sukkur_bde: 31 passed; not applicable: frozen, levels, record

``--record`` wrote ``runs/signoff.csv`` equal, byte for byte, to the committed one of
`signoff_7 <signoff_7.rst>`_.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - synthesis, floorplan, power grid, global placement
     - 132
   * - detailed placement
     - 217
   * - clock tree
     - 723
   * - global route
     - 504
   * - detailed route
     - 1,801
   * - extraction and ECO round 1
     - 317 + 1,140
   * - extraction and ECO round 2
     - 299 + 1,378
   * - extraction and hold stage
     - 273 + 545
   * - final database, GDS, fill
     - 87 + 13 + 503
   * - views of the three corners, side by side
     - 92
   * - view check
     - 192
   * - sign-off command, with own checks and power and IR reports beside it
     - 4,383 (``drc`` alone 4,312)

The flow's stages add up to 7,932 s, and the sign-off command is most of the rest. The own
checks (``OWN CHECKS PASSED``) and the power and IR reports (330 s) ran inside the sign-off
command's time.

Same database as route_8
------------------------

Every stage database of this run equals the one of `route_8 <route_8.rst>`_ (route_7's stages
up to ECO round 2, then route_8's hold stage and fill), from ``1_synth.v`` through
``final.odb`` (sha256 d09e555111ad4744). The two GDS files differ only in the time stamps of
their library and cell headers, which a record-by-record comparison showed (14,121,529 records
each). The views equal the committed ones in ``views/``, and the rebuilt check passed 8 of 8.
The clock, port and scan reports of the views and all power and IR reports of the three loads
equal route_8's. So the flow repeats exactly at these thread counts, and signoff_7's figures,
setup +61.6 ps and hold +37.2 ps, hold for release 1.0.

Checks
------

Every check of the command passed as on signoff_7: lock, rebuilt 8 of 8, design, placement,
bench 16 of 16, size, structure, antenna, grid, crossings, equiv 6 of 6, coverage, parasitics,
electrical 28 of 28, slack 60 of 60, corners, macros, exceptions, clocks 24 of 24,
constrained, sdc, routing, power (63.07 mW), gatesim 24 of 24, ir, mutants, rtl 7 of 7, lvs
11 of 11, drc 3 of 3 with the kit's density rules, goals and faults 2 of 2. ``frozen``,
``levels`` and ``record`` do not apply. The own checks passed: reset on both netlists, gating
98.4%, scan shift through the eight chains (seven of 2,146 flops on ``clk`` and one of 109 on
``hclk``), utilization, and power ratios (two carriers 36.3%, idle 5.1% of full load).

Not covered by this run: the open items of the README stay open, among them the 55.9%
starting utilization, the mutant survivors 0, 17 and 103, and the 8 ns bound of the
asynchronous inputs that the timing models cannot carry.

Release bars
------------

``signoff run signoff/sukkur_bde.toml --release -j 10 -v`` then ran in a checkout of 18081b7
(main after v1.0, whose commits change only bench traffic of ``corners`` and documents) on
release_1's build folder, with its own output folder. It took 1,694 s of wall time:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1623 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 61 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sukkur_bde: 32 passed; not applicable: frozen, levels

With ``--release`` an open item fails, and none did. ``record`` compared the run's figures
with ``runs/signoff.csv`` and found all 17 equal, so the walker segment in ``corners`` moves
no recorded figure. Coverage came out at 98.75% of lines and 97.69% of branches, mutants at
28 of 30 and 19 of 20, gatesim 24 of 24 and rtl 7 of 7, as in bench_walker. The release mode
of the command leaves the kit's extra DRC rules out of a design over 10,000 cells, which is
why ``drc`` took 1,623 s here against 4,312 s in release_1. Those rules ran and passed in
release_1 on the same GDS.

The same command ran again on the same build folder in a checkout of 47447a9, with the marks
segment of ``corners``, the clustered-arrival segment of ``bursts`` and the bench's bound for
clustered arrival, at ``-j 12``. It took 1,662 s and ended ``SIGNOFF PASS sukkur_bde: 32
passed; not applicable: frozen, levels``, with bench 16 of 16, coverage at 98.92% of lines and
97.92% of branches, mutants 2 of 2 (93.3% and 95%), gatesim 24 of 24, faults 2 of 2, drc 3 of 3
in 1,582 s and record 19 of 19.

A third run of the same command, in a checkout of bc4b7b2 with the overwrite segment of
``corners`` as well, at ``-j 10``, took 1,659 s and ended ``SIGNOFF PASS sukkur_bde: 32 passed;
not applicable: frozen, levels``, with coverage at 99.00% of lines and 97.99% of branches,
mutants 2 of 2, gatesim 24 of 24, drc 3 of 3 in 1,586 s and record 19 of 19.

