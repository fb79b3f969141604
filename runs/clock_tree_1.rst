Clock tree trials at the tree stage
===================================

Release 1.0 draws 63.07 mW at full load in the sign-off command's ``power`` check, and most of
it is clock. This record breaks the tree of release 1.0 down and compares three trees built by
``make cts`` from the same placement. Every stage database up to ``5_place.odb`` was rebuilt from
commit c7bae01 (RTL 81db7d1), which release 1.0's flow repeats exactly. Each trial ran in a build
folder of its own with only ``flow/sukkur_bde/clock.tcl`` changed. On each tree database we then
ran ``make check-power`` and ``make power-domains`` with ``CHECK_SPEF`` empty and ``make
clock-tree``. These are dry runs on placement parasitics with the bench's activity on each
netlist and the check's own windows, not the target's figures.

Where the power goes
--------------------

On release 1.0's tree the own check reads 63.68 mW of standard cells at full load, of which
35.39 mW is the clock group, 20.27 mW sequential and 8.03 mW combinational. The front end's
root gate (``u_gate_front``) alone spends 17.25 mW, the chain 9.06 mW, each ring 3.3 to 3.9 mW
and the free clock 2.57 mW.

``make clock-tree`` walks the ``clk`` tree from the port. It has 34 levels of clock cells and
6,279 nets, with 114.1 pF of wire and 132.9 pF of pin load at the slow corner. Some 40 pF of
the pin load is the 15,022 registers' clock pins. Nearly all the rest is buffer inputs:

.. code-block:: text

   tree        sg13g2_buf_16              4615
   tree        sg13g2_buf_4                279
   delay       sg13g2_buf_16               514
   dummy       sg13g2_inv_1                675
   synth_gate  sg13g2_slgcp_1              689

With the workload's activity (``TREE_SAIF``), the clock cells of the tree and their output
nets draw 35.15 mW: 4.60 mW in levels 1 to 15, 11.04 mW in levels 16 to 22 and 19.51 mW in
levels 23 to 33, where the deepest branches end in delay buffers and leaf clusters. On d2's
tree below the same figures are 2.73, 9.91 and 2.89 mW, 15.53 mW in all.

The tree builder picks its buffers by their maximum capacitance derated by
``-sink_buffer_max_cap_derate``. At its default of 0.01 only ``sg13g2_buf_16`` qualifies, so
every tree buffer and every delay buffer is a ``buf_16``, whose input is 15.9 fF against 3.5 fF
for a ``buf_4``. The 279 ``buf_4`` are the free tree that clock.tcl already sizes down. By
fanout, 1,208 of the ``buf_16`` drive two loads and 1,196 drive four, so they are branch points
of the builder's H-tree and carry short wires that a ``buf_4`` drives within the slew limit.

Trials
------

.. list-table:: Trees at the tree stage (own check, standard cells, placement parasitics)
   :header-rows: 1

   * - figure
     - release 1.0
     - d1
     - d2 (chosen)
     - d3
   * - buffers offered (root buffer)
     - ``buf_4``, ``_8``, ``_16`` (``buf_16``)
     - ``buf_4``, ``_8`` (``buf_8``)
     - ``buf_4`` (``buf_4``)
     - as d2
   * - other settings
     - derate 0.01
     - derate 1.0, no dummy loads
     - derate 1.0, no dummy loads
     - d2 and ``-balance_levels``
   * - full load (mW)
     - 63.678
     - 50.263 (0.789)
     - 43.867 (0.689)
     - equal to d2
   * - clock group at full load (mW)
     - 35.385
     - 22.045
     - 15.602
     -
   * - two carriers against full load
     - 36.2%
     - 36.1%
     - 36.1%
     -
   * - idle against full load
     - 5.0%
     - 6.0%
     - 6.6%
     -
   * - tree and delay buffers
     - 4,615 ``buf_16``, 279 ``buf_4``, 19 ``buf_8``; 514 delay ``buf_16``
     - 4,315 ``buf_8``, 592 ``buf_4``; 593 delay ``buf_8``
     - 4,888 ``buf_4``, 19 ``buf_8``, 6 ``buf_16``; 573 delay ``buf_4``
     -
   * - dummy loads
     - 740
     - 0
     - 0
     -
   * - wire / pin load of the tree (pF)
     - 114.1 / 132.9
     - 112.8 / 88.2
     - 112.1 / 65.9
     -
   * - levels of clock cells
     - 34
     - 34
     - 30
     -
   * - ``clk`` registers at slow, mean (min to max, ns)
     - 4.792 (4.262 to 5.252)
     - 4.669 (4.009 to 5.255)
     - 4.963 (4.165 to 5.896)
     -
   * - ``clk`` registers at fast, mean (min to max, ns)
     - 2.207 (1.941 to 2.394)
     - 2.115 (1.874 to 2.393)
     - 2.232 (1.910 to 2.621)
     -
   * - port registers against the mean, slow (ns)
     - -0.049 to +0.416
     - +0.060 to +0.534
     - +0.275 to +0.418
     -
   * - hold buffers of the stage's repair
     - 186
     - 15
     - 318
     -
   * - ``clk`` setup / hold at slow, hold at fast (ns)
     - +0.001 / +0.034, +0.022
     - +0.002 / +0.018, +0.020
     - -0.004 (1) / +0.030, +0.028
     -

Full load against the 0.8 times 63.68 mW that a trial must reach: d1 reaches 0.789 and d2
0.689. The clock group falls from 35.4 to 15.6 mW in d2, and the sequential and combinational
groups stay within 0.2 mW. Both ratios stay inside their budgets. Two carriers stay at 36.1%
because the front end and the chain, which are busy in the two-carrier run too, lose as much as
the rings. Idle rises to 6.6% because the free clock and the idle registers barely change.

The builder made the same topology in every trial (4,913 tree buffers, 689 synthesized gates),
so the wire stays at 112 to 114 pF and is now the larger part of the tree's load. d3 gave a
database equal to d2's byte for byte, because this version of the builder ignores
``-balance_levels`` (``CTS-0132: -balance_levels is obsolete``). It is not a third design.

What is worse in d2: the register spread at the slow corner grows from 0.990 to 1.731 ns. The
domains keep the order they had (the front end and estimator early, the rings and record banks
late), and each domain spreads further under weak buffers, the estimator from 0.41 to 0.74 ns.
The stage's hold repair puts in 318 buffers against 186, and one setup endpoint is 4 ps short.
The port registers stay within 0.418 ns of the mean, under the ``clocks`` check's 0.5 ns.

At global route
---------------

``make grt`` then ran on release 1.0's tree and on d2's, and on d1's as a spare:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - d1
     - d2
   * - overflow
     - 0
     - 0
     - 0
   * - ``clk`` setup at slow before repair, WNS / TNS (endpoints)
     - -1.732 / -234.3 (681)
     - -2.112 / -262.6 (723)
     - -2.116 / -243.3 (672)
   * - ``clk`` setup at slow after repair
     - -0.005 (3)
     - -0.008 (1)
     - -0.009 (3)
   * - ``clk`` hold at slow / fast after repair
     - -0.017 (2) / -0.023 (1)
     - +0.050 / -0.015 (1)
     - -0.059 (6) / -0.053 (21)

d2 comes out of global route within 4 ps of release 1.0's setup, with hold misses that the ECO
rounds and the hold stage take. d1 leaves less hold to repair but only 1.1% of margin under the
trial bar, which placement parasitics do not warrant. d2 went on through detailed route
(route_9) as the flow's tree. Its stage databases up to global route equal the trial's.

.. figure:: clock_tree.png

   d2's ``clk`` tree at the tree stage, by ``make clock-tree``: each driver joined to its loads,
   from the root levels (blue) to the leaves (orange), SRAMs in grey.

Not measured here: the routed netlist, its extracted parasitics and the sign-off command's
``power``, ``clocks`` and ``slack`` checks.
