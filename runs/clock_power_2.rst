Gated clock trees after the tree stage
======================================

This was a trial, and its change is not in the flow. It cut full load by 30% at the tree stage
but left the two-carrier ratio where it was, widened the register skew from 0.774 to 1.033 ns
and left 12 chains up to 0.39 ns late, while the flow run of the frozen RTL was already past
its tree with 5b327de's script. The change below was made in a separate checkout and tested
only there.

``make THREADS=3 cts`` from one placement of RTL commit 26bc9c3, first with the flow of commit
5b327de and then with a trial script that extends the rebuild of clock_power_1 from the
ungated tree to the trees under the root gates. Each tree database went through ``make
check-power`` and ``make power-domains`` with ``CHECK_SPEF`` empty. For the trial the check ran
from a second checkout of the scripts that lacked ``tests/``, so its three bench runs, the SAIF
conversion and the ratio script were run again by hand on the same built bench, and all three
runs passed. These are dry runs on placement parasitics with the bench's activity on each
netlist, not the target's figures.

After clock_power_1 the free ``clk`` drew 2.5 mW and the gated trees were still the tree
builder's own. On 5b327de the builder reported ``inserted 647 delay buffers`` for ``clk``, and
the ungated rebuild took 187 of them out. The other 436 sat below the root gates, mostly ahead
of synthesized clock gates, and the 4,252 tree buffers there were all ``sg13g2_buf_16``. Split by
cell from the same activity, ``u_gate_front`` spent 6.37 mW at full load and 2.92 mW with two
carriers in tree buffers and 1.26 mW in delay buffers in both runs, because the delay buffers sit
above the synthesized gates. ``u_gate_chain`` spent 3.52 / 1.59 mW in tree buffers and
0.77 / 0.77 mW in delay buffers, and each ring 1.0 to 1.25 mW and 0.27 to 0.53 mW at full load.

The section of ``flow/sukkur_bde/clock.tcl`` that rebuilt the ungated tree now walks the whole
``clk`` tree, through the root gates, the macro lead cells and every synthesized gate. Every tree
buffer is sized down to the smallest that keeps its loads within 0.12 ns at the slow corner,
every dummy load goes, and every chain of two or more delay buffers is cut to its last buffer
with delay cells in front of it. The registers that each chain serves, down to the next chain,
are filled back to the mean arrival that the tree builder gave them, from the root down.

The first trial resized the record banks' tree too. Its 262 registers are the only ones with no
chain above them, and they came out 0.481 ns later, so every target moved by that much and the
register insertion delay rose to 4.963 ns at the slow corner. The buffers above those registers
now keep the tree builder's size (127 of them, in ``u_gate_rec``, which is closed in every run),
and the offset is zero. The log of the committed run reads::

   clock tree: 4550 tree buffers resized to sg13g2_buf_4 4340 sg13g2_buf_8 167 sg13g2_buf_16 43, 127 kept above registers without a chain
   clock tree: 419 delay buffers in 114 chains replaced by 159 cells, 734 dummy loads removed
   clock tree: 262 registers without a chain 0.000 ns later after resizing

The 114 chains are the 22 of the ungated tree and 92 below the root gates, which held 324 of
the 436 delay buffers there. The other 112 stand alone and stay as they were, since a chain
needs two. Twelve of the 114 chains ended more than 0.05 ns late, because the resized tree below them is
slower than the chain that was cut. The worst is ``delaybuf_615_clk`` with 474 registers at
4.622 ns against 4.232 ns. The others are 0.05 to 0.12 ns late.

.. list-table:: Power at the tree stage (standard cells, mW)
   :header-rows: 1

   * - figure
     - 5b327de
     - trial
   * - full load
     - 52.197
     - 36.695
   * - two carriers (against full load)
     - 22.212 (42.6%)
     - 15.787 (43.0%)
   * - idle (against full load)
     - 3.141 (6.0%)
     - 3.156 (8.6%)

.. list-table:: Power by root gate, macros included (mW, full / two carriers / idle)
   :header-rows: 1

   * - domain
     - 5b327de
     - trial
   * - free ``clk``
     - 2.486 / 2.379 / 2.366
     - 2.531 / 2.423 / 2.410
   * - eight ring gates together
     - 24.620 / 7.054 / 0.056
     - 17.198 / 4.784 / 0.048
   * - ``u_gate_front``
     - 13.661 / 6.579 / 0.041
     - 9.022 / 4.032 / 0.034
   * - ``u_gate_chain``
     - 7.147 / 3.475 / 0.008
     - 4.682 / 2.194 / 0.006
   * - ``u_gate_est``
     - 2.946 / 0.936 / 0.024
     - 2.021 / 0.619 / 0.016
   * - ``u_gate_east``
     - 0.481 / 0.270 / 0.001
     - 0.377 / 0.216 / 0.001
   * - logic outside clock nets
     - 6.205 / 2.377 / 0.417
     - 6.217 / 2.376 / 0.417

Two carriers lose 6.43 mW, but full load loses 15.50 mW, so the ratio rises from 42.6% to
43.0% and stays over its 40% budget. The rings scale with the carriers and take 7.42 mW off full
load against 2.27 mW off two carriers. Without the rings' share the ratio would be about
40.9%, which a budget met by keeping buffers that burn power at full load would not make a
better design. The idle run is the trunk and the ungated registers, which this change leaves
as they were, so idle rises against the smaller full load.

.. list-table:: Tree and timing at the tree stage
   :header-rows: 1

   * - figure
     - 5b327de
     - trial
   * - ``clk`` buffers in the tree (own check)
     - 5,849
     - 5,038
   * - tree buffers below the root gates
     - 4,252 ``buf_16``
     - 3,950 ``buf_4``, 144 ``buf_8``, 158 ``buf_16`` (127 of them kept in ``u_gate_rec``)
   * - delay buffers below the root gates
     - 436 ``buf_16``
     - 113 ``buf_16``, 84 ``buf_4`` and 7 ``buf_8``, with 108 delay cells and drivers
   * - dummy loads on ``clk``
     - 690
     - 0
   * - ``clk`` registers at slow, mean (min to max, ns)
     - 4.649 (4.317 to 5.054)
     - 4.467 (3.960 to 4.944)
   * - register skew at slow, own check (ns)
     - 0.774
     - 1.033
   * - macro lead at slow, own check mean (range, ns)
     - 1.055 (0.867 to 1.107)
     - 1.062 (0.905 to 1.090)
   * - port registers against the mean, slow / fast (ns)
     - -0.094 to +0.121 / -0.091 to -0.006
     - -0.092 to +0.182 / -0.029 to +0.091
   * - ``clk`` setup at slow, WNS / TNS (endpoints)
     - -0.188 / -0.211 (3)
     - -0.128 / -0.128 (1)
   * - ``clk`` hold, slow / fast (ns)
     - +0.023 / +0.028
     - +0.026 / +0.028
   * - register clock pins over 150 ps at typical
     - 21 (up to 0.275 ns)
     - 20 (up to 0.275 ns)
   * - tree stage run time
     - 1,320 s
     - 1,652 s

The register mean is 0.18 ns earlier than on 5b327de and within 0.02 ns of what the tree
builder gave (4.449 ns), because the ungated rebuild of 5b327de moved every target by the
0.172 ns that resizing added ahead of two root gates without a chain. Those gates and their
trees now keep their buffers. The domain means against the tree builder's are within 0.05 ns
except ring 2 (0.078 ns early), the record banks (0.073 ns early) and the estimator (0.073 ns
late).

What is worse: the register skew grew from 0.774 to 1.033 ns. Most of it is inside the domains,
where a tree of ``buf_4`` at 0.12 ns of slew spreads more than one of ``buf_16`` (``u_gate_front``
4.051 to 4.354 ns against 4.317 to 4.528 ns), and the rest is the chains that end late and
``u_gate_bist``, whose 61 registers now start at 3.960 ns. The port registers reach +0.182 ns
of the mean at the slow corner against +0.121 ns. The tree stage ran 332 s longer.

Not checked: the routed netlist and its extracted parasitics, and the sign-off command's clock
check. The closure ECO finds fewer ``delaybuf_*`` cells to remove above a late port register.
