Ungated clock tree after the tree stage
=======================================

``make cts`` at three threads on the frozen RTL (commit 5912d63), first with the flow of
commit d492996 and then with each of the three clock-tree changes below. The later ones ran in
build folders of their own from the same placement. Each tree database then went through ``make
check-power`` and ``make power-domains`` with ``CHECK_SPEF`` empty. As in power_cts_2, these
are dry runs on placement parasitics with the bench's activity on each netlist, not the
target's figures.

The free ``clk``, above the root gates and under the 37 ungated clock gates, drew about 6 mW in
every run. Most of it was balancing delay. The tree builder reports ``Balancing latency for
clock clk`` and ``inserted 604 delay buffers``, all of the root buffer ``sg13g2_buf_16``, and
177 of them sit in the free tree: a chain of 29 ahead of the ungated registers' tree, 26 ahead
of the ungated clock gates, and shorter chains ahead of each root gate whose gated tree is
shorter than ring 6's and the record banks'. They drew 2.89 mW. The 298 tree buffers of the
free part, also all ``sg13g2_buf_16``, drew 1.89 mW, the 799 ungated flip-flops 1.06 mW and the
39 dummy loads 0.09 mW (split by cell from the same activity).

The tree builder's balance stays, and only the free part is built differently. After the
macro taps, ``flow/sukkur_bde/clock.tcl`` now:

- sizes every buffer of the free tree down to the smallest of ``sg13g2_buf_4``, ``_8`` and
  ``_16`` that keeps the slew at each of its loads within 0.12 ns at the slow corner,
- removes the free tree's dummy loads,
- cuts each chain of two or more delay buffers to its last buffer, and puts delay cells
  (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` and ``sg13g2_buf_2`` for the last 0.1 ns) ahead of
  it, with a ``sg13g2_buf_4`` between them when the kept buffer is still larger than that.

The cells go in from the root down, until the mean arrival of the clock pins that each chain
serves (registers and root gates, down to the next chain) is within 0.05 ns of what the tree
builder gave them. Smaller buffers above the root gates delay the two root gates that have no
chain, ring 6's and the record banks', so every target moves by that amount (0.184 ns) and the
gated trees keep their balance among themselves. The log of the last run reads::

   ungated tree: 315 tree buffers resized to sg13g2_buf_4 291 sg13g2_buf_8 18 sg13g2_buf_16 6
   ungated tree: 155 delay buffers in 17 chains replaced by 39 cells, 39 dummy loads removed
   ungated tree: root gates without a chain 0.184 ns later after resizing
   ungated tree: delaybuf_603_clk serves 224 clock pins at 4.385 ns, target 4.379 ns

Every other chain ended within 0.05 ns of its target except ``delaybuf_530_clk`` (three root
gates, 0.093 ns late). Slack, arrivals and port offsets are from the stage's own reports
(``cts_slack.txt``, ``cts_clock.txt``), the macro lead and register spread from ``make
check-util``.

.. list-table::
   :header-rows: 1

   * - figure
     - d492996
     - delay cells (b8e9074)
     - and smaller buffers (5b2f605)
     - and target offset (abb36de)
   * - free ``clk``, full / two carriers / idle (mW)
     - 5.970 / 5.944 / 6.003
     - 3.761 / 3.736 / 3.794
     - 2.712 / 2.684 / 2.734
     - 2.378 / 2.350 / 2.399
   * - standard cells at full load (mW)
     - 60.694
     - 58.473
     - 57.473
     - 57.097
   * - two carriers against full load
     - 52.1%
     - 50.3%
     - 49.4%
     - 49.1%
   * - idle against full load
     - 11.2%
     - 7.9%
     - 6.2%
     - 5.6%
   * - free tree: delay buffers left
     - 177 ``buf_16``
     - 28 ``buf_16``
     - 22 ``buf_16``
     - 5 ``buf_16``, and 17 chain ends resized to 13 ``buf_4`` and 4 ``buf_8``
   * - free tree: tree buffers
     - 298 ``buf_16``
     - 298 ``buf_16``
     - 278 ``buf_4``, 14 ``buf_8``, 6 ``buf_16``
     - 278 ``buf_4``, 14 ``buf_8``, 6 ``buf_16``
   * - free tree: delay cells and their drivers
     - 0
     - 37
     - 48
     - 39
   * - free tree: dummy loads
     - 39
     - 39
     - 39
     - 0
   * - ``clk`` registers at slow, mean (min to max, ns)
     - 4.305 (3.926 to 4.747)
     - 4.308 (3.908 to 4.793)
     - 4.387 (3.945 to 4.892)
     - 4.544 (4.150 to 4.999)
   * - register spread at slow, own check (ns)
     - 0.862
     - 0.929
     - 0.995
     - 0.891
   * - macro lead at slow, own check mean (range, ns)
     - 1.052 (0.915 to 1.093)
     - 1.061 (0.919 to 1.088)
     - 1.028 (0.899 to 1.116)
     - 1.037 (0.884 to 1.121)
   * - port registers against the mean, slow / fast (ns)
     - -0.266 to +0.207 / -0.206 to +0.103
     - -0.309 to +0.168 / -0.159 to +0.041
     - -0.339 to +0.197 / -0.211 to +0.035
     - -0.328 to +0.182 / -0.200 to +0.031
   * - ``clk`` setup at slow, WNS / TNS (endpoints)
     - -0.047 / -0.091 (5)
     - -0.016 / -0.033 (3)
     - -0.014 / -0.021 (2)
     - -0.014 / -0.014 (1)
   * - ``clk`` hold, slow / fast (ns)
     - +0.025 / +0.020
     - +0.031 / +0.019
     - +0.028 / +0.027
     - +0.024 / +0.027

In the last run the free clock's 2.38 mW split into 1.04 mW of flip-flops, 0.91 mW of tree
buffers, 0.24 mW of remaining delay buffers, 0.14 mW of delay cells and 0.05 mW of clock gates.
The gated domains are within 3 uW of d492996 in every run.

The second step left the gated trees 0.1 to 0.18 ns apart, because resizing delayed the root
gates without a chain while the others went back to their old arrivals, and the register
spread grew to 0.995 ns. The target offset of the third step brought it back to 0.891 ns.
``hclk`` is unchanged. No clock pin in the free tree is above 0.15 ns of slew at the typical
corner on placement parasitics, and the 18 that are (in gated trees, up to 0.597 ns at one
synthesized clock gate) are the same as in d492996.

The tree stage took 1,286 s against 577 s for d492996. The resizing and the fill update the
timing several times, and the machine carried more load during the later run, so the share of
each is not known.

What is worse: the insertion delay is 0.24 ns longer at the slow corner, hold at the slow
corner is 1 ps less (+0.024 against +0.025 ns, after the same hold repair), the register spread
is 0.03 ns wider and the macro lead range 0.06 ns wider, still inside 1.0 +/- 0.15 ns.
Two carriers stay over their 40% budget, which needs the gated domains' changes of
power_cts_2.

Not checked: the routed netlist and its extracted parasitics, where the check's real figures
come from, and the sign-off command's clock check. The closure ECO removes a balancing buffer
above a late port register only when it is a ``delaybuf_*`` that drives one cell, and the free
registers now hang below delay cells and resized chain ends, so that repair can find fewer
candidates there. The port registers are within 0.34 ns of the mean at the tree stage.
