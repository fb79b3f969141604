Own checks on the placed and clock-tree databases
=================================================

``make check-reset``, ``check-gating``, ``check-scan``, ``check-util`` and ``check-power``
(commit f31d7ff) on ``5_place.odb`` and ``6_cts.odb`` of the 4-lane flow. None of these is
the routed database, so the power figures below are dry runs of the check's mechanics with
parasitics estimated from placement, not the target's figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (Icarus, RTL and both netlists)
     - no control output unknown in 298 samples, east data zero when not valid
   * - clock gating (synthesized netlist)
     - 13,660 of 13,965 flip-flops behind one of 632 gates, 97.8% (target 90%)
   * - scan shift (Verilator, both netlists)
     - eight chains, seven of 1,979 or 1,980 flip-flops on ``clk`` and one of 111 on
       ``hclk``, no bit wrong, no chain ending on a synchronizer's first stage
   * - utilization
     - 54.26% placed, 59.30% after the tree

Power at the slow corner, standard cells only, with the bench's activity from 40 us to the
end of each run:

.. list-table::
   :header-rows: 1

   * - database
     - full load
     - two carriers
     - idle
     - two / full (at most 40%)
     - idle / full (at most 15%)
   * - ``5_place`` (no tree)
     - 25.17 mW
     - 10.55 mW
     - 1.93 mW
     - 41.9%
     - 7.7%
   * - ``6_cts``
     - 62.53 mW (clock 39.0)
     - 33.83 mW (clock 23.9)
     - 10.43 mW (clock 8.65)
     - 54.1%
     - 16.7%

The clock tree drives the miss. The part of the ``clk`` tree above every clock gate has 499
buffers and draws 8.17 mW in idle. It feeds the 13 root gates, 75 gates that synthesis
inferred and 289 ungated flip-flops. Most of those inferred gates belong to the write-bus
and chain stages in every ring's strip, which run on the free clock so that a disabled ring
never stops another carrier's data, and which therefore pull the ungated tree across the
whole die. Putting those stages behind a root gate of their own, open while any carrier is
on, is the RTL change this calls for. The register tree's spread of 1.1 ns (4.59 to 5.70 ns
at the slow corner) is also worth a look.

Not run: the power check on a routed database with extracted parasitics, and scan capture.
