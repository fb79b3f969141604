Closure ECO from the sign-off command's extraction, RTL freeze 5912d63
=====================================================================

``make eco final gds`` on the routed database of route_2 (RTL of commit 5912d63), with the
flow of this record's commit at twelve threads (ECO 3,201 s, final 124 s, GDS 20 s). The stage before the ECO (8_extract) is now the
sign-off command's own ``parasitics`` check, run alone on the routed database
(``flow/scripts/parasitics.sh``, 608 s). It writes one SPEF for each corner: maximum RC at
the slow corner, minimum RC at the fast one and nominal at typical, with the sign-off
command's via resistances. The ECO reads each corner's file with ``read_spef -corner`` and
repairs at all three corners.

.. list-table::
   :header-rows: 1

   * - state
     - clk setup WNS, slow (failing)
     - clk hold WNS slow / typical / fast (failing)
     - design-rule misses
   * - routed, before the ECO (``eco_slack_before.txt``)
     - -1.699 ns (51)
     - -0.341 (143) / -0.185 (50) / -0.094 ns (50)
     - 94 slew and load pins, 56 clock pins over 0.17 ns at slow
   * - after repair, before routing (the resizer's own figures)
     - +0.052 ns in func and in shift
     - +0.030 ns
     - none left in the second round
   * - final (``final_slack.txt``, the flow's nominal extraction)
     - -0.701 ns (10)
     - -0.013 (1) / not timed / -0.046 ns (2)
     - no slew or load miss; two fanout buffers at 12 and 10 loads, diodes counted

What the ECO did, in order:

- No clock net had more than eight loads, so nothing was split.
- 56 register clock pins on 12 leaf nets read over 0.17 ns of slew at the slow corner (worst
  0.249 ns on ``mem_wdata`` registers; sign-off's limit is 150 ps at typical). Each net's slow
  sinks got a ``sg13g2_buf_8`` of their own at their centroid.
- ``repair_design`` with the test controls' case analysis lifted inserted 27 buffers on 90
  nets, and the pass over the extracted wires then put 82 ``sg13g2_buf_4`` after drivers whose
  nets still missed (the worst 4.71 ns of slew on a 2.51 ns limit) or in front of SRAM inputs,
  38 of them after SRAM data outputs over their 64 fF load limit. The second round found none.
- Setup in func: 37 endpoints, repaired to +0.052 ns with 29 buffers, 43 resized cells,
  2 buffers removed and 39 pin swaps. Hold at the three corners: 293 endpoints, repaired to
  +0.030 ns with 32 hold buffers. A second setup pass found nothing. In scan shift, 19 setup
  endpoints (recovery through the reset bypass among them) were repaired to +0.052 ns by
  resizing 3 cells, and hold was clean.

The first run of this ECO stopped in detailed routing (DRT-0206, broken connectivity on 16
nets): the pin swaps and the removed buffers had rewired nets whose cells had not moved, so
their old wires stayed. The ECO now also routes again every net whose pins differ from the
routed database's, and the second run routed
1,016 nets again (480 changed cells, 72 nets rewired on unchanged cells) to no violation in
three rounds, two of them for antennas (15 and 3 violations). The final database has 93,137
cells (264 antenna diodes, 189,138 fill cells), 1,822,603 um2 of standard cells and 59.54%
utilization, with no router or antenna violation.

Setup after routing is 0.75 ns worse than the resizer's own figure. The worst path, from
``ring7_wb_valid_reg`` to ring 7's walker (``u_ring7.u_walker.unwalked[7]_reg/D``), runs
through ``sg13g2_buf_1`` fanout buffers from the placement stage that drive about 0.2 pF
each, at 1.2 to 1.3 ns of slew. The likely cause, not yet checked net by net: repair judges
the nets that it changes by placement estimates, and the routed wires of those nets run
longer. One more round that reads the sign-off
command's extraction of this database would see them; it was not run, since the sign-off run
had to start in this session.

A trial second round (not kept): the same ECO on this round's routed result, with the sign-off
command's extraction of it, read exactly sign-off's figures before repair (setup -1.071 ns on
37 endpoints, hold -0.047 ns on one), so the ECO now judges what sign-off judges. It stopped
at its clock-slew step, because the buffer names of the first round were taken
(``eco_clock_slew_0`` and on); names need a round number before the ECO can run twice. It
also showed that the clock-slew buffers of the first round made those pins worse: each net's
slow sinks lie far apart (one leaf net of the tree reaches ``u_est.fin_coarse`` registers near
x = 740 um and ``res_carrier`` registers near x = 1,880 um), so one buffer at their centroid
drove about 570 um of wire to each group, and its pins read 0.26 ns at slow against 0.19 ns
before. The step should buffer each spatial cluster of slow sinks on its own.
