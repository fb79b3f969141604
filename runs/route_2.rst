Second full pass: the RTL freeze at 5912d63 to detailed route
=============================================================

``make synth`` then ``make route`` on the frozen RTL (commit 5912d63) with the flow of commit
ab974e0, from a build folder whose earlier stages were all stale, so every stage ran again.
Four threads for every stage but detailed routing, which now has twelve. Parasitics are
estimated from placement up to the tree and from the global route after it; slack is at the
slow corner unless named.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - clk setup WNS (failing)
     - clk hold WNS slow / fast
     - notes
   * - synthesis to global placement
     - 295 s
     - -
     - -
     - die 3,311.28 x 1,655.64 um, 52.91% at the floorplan, 14,063 scan flops
   * - placement
     - 334 s
     - -0.159 ns (49)
     - not timed
     - 84,370 cells, 54.27%; 93 input and 134 output port buffers
   * - clock tree
     - 591 s
     - -0.047 ns (5)
     - +0.025 / +0.020 ns
     - macros lead their registers by 0.92 to 1.09 ns at slow, 0.44 to 0.50 ns at fast
   * - global route
     - 1,071 s
     - -0.154 ns (3)
     - -0.277 / -0.114 ns (2 / 2)
     - no overflow, one diode
   * - detailed route
     - 4,849 s
     - -
     - -
     - 0 violations, two antenna rounds (82 and 3 diodes)

Placement now puts a ``sg13g2_buf_2`` at every input and output port but the two clocks
(``buffer_ports``, with the test controls' case analysis lifted as for ``repair_design``), for
the electrical check's rule that each port meets a buffer. The remaining stages did what
route_1 did. Detailed routing fell from 32,716 violations after the first iteration to
10,350, 9,010, 179 and 0; the two antenna rounds (55 pin violations, then 3) each routed
again to 0. With twelve threads in place of eight, detailed routing took 4,849 s against
6,411 s for route_1's design on this machine.
