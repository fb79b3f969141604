Flow run route_8: route_7 with a new hold stage and Activ fill
==============================================================

signoff_6 on route_7's final database failed three checks that the last ECO stage and the fill
can reach: ``electrical`` (two pins over their slew limits), ``clocks`` (port skew of
``east_rec_data`` registers) and the kit's density rules (Activ). The hold stage and the fill
script were changed at commit 83694da, and ``make gds`` ran again from the hold stage on a copy
of route_7's build folder. Every stage up to ECO round 2 is route_7's, with the same keys.

Causes
------

The late port registers are clocked by four leaves in the record banks' channel, whose parent
``clkbuf_3_0_1_clk_regs`` stands north of bank 1 at (503, 665) um. Its wire to the leaves runs
round the bank's east end, and the tree above it already passes through the channel
(``clkbuf_1_0_3_clk_regs`` at (610, 510) um). The ECO rounds remove a balancing buffer above a
late port register, and found none here::

   eco: port register east_rec_data[19]_reg is 0.523 ns late, with no balancing buffer above it to remove

The two slew misses come from nets that ECO round 2 routed again after its last design-rule
look: ring 0's ``A_DIN[1]`` at 0.620 ns against the SRAM's 0.595 ns, and the D pin of
``u_ring3.a_din[17]_reg`` at 2.508 ns against 2.507 ns behind an ``o21ai_1`` that drives
0.169 pF.

Filler cells carry no Activ, and the blocked strip south of bank 0 now holds only filler cells,
so route_7's filled GDS read Activ 34.50% over the die (minimum 35%) and 22.09% in one 800 um
window (minimum 25%), where route_5 had read 35.07%.

Changes
-------

* The hold stage feeds each clock leaf in the channel whose parent lies outside it from a new
  ``sg13g2_buf_16`` beside its nearest ancestor in the channel (here one buffer on
  ``clknet_1_0_3_clk_regs`` for leaves 38 to 41). A probe on route_7's final database with
  sign-off's slow-corner extraction moved the ``east_rec_data`` registers from -0.406 to
  +0.527 ns about the mean to -0.405 to +0.380 ns, with setup unchanged and new hold misses of
  up to 0.17 ns on ``mem_wdata`` registers, which the stage's delay cells then take.
* Each pin still over its slew or load limit on the extracted wires gets a ``sg13g2_buf_4``,
  in front of an SRAM input and after the driver otherwise, as in the ECO rounds.
* The fill script adds 3.4 um Activ squares at 1.6 um where no cell lies (the die margin, the
  macros' halos), 1.1 um clear of every cell outline.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_8
   * - hold stage cells
     - 1 delay cell
     - 1 clock buffer, 2 buffers for slew, 19 delay cells (16 ``mem_wdata`` pins)
   * - hold stage's estimate on sign-off's extraction, setup / hold slow / hold fast
     - +0.073 / +0.037 / +0.049 ns
     - +0.073 / +0.037 / +0.030 ns
   * - design-rule misses left on the extracted wires
     - not checked in the stage
     - 0
   * - routing after the stage
     - 0 violations
     - 0 violations, 39 nets routed again
   * - final database
     - 105,042 cells, 62.75%
     - 105,063 cells, 62.75%
   * - Activ fill
     - none
     - 2.29% of the die in 10,867 squares
   * - stage times
     - hold 476 s, final 86 s, fill 498 s
     - hold 577 s, final 93 s, fill 511 s

Its sign-off run, `signoff_7 <signoff_7.rst>`_, ended SIGNOFF PASS with 31 checks passed:
``electrical`` 28 of 28, ``clocks`` 24 of 24 and ``drc`` 3 of 3 with the density rules. The
``make signoff`` of that run ran the fill stage once more, because the stage's key had been
taken before the fill script's change, and the script gave the same 10,867 Activ squares.
