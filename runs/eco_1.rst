Closure ECO on the routed database, frozen RTL
===============================================

``make final gds`` on the frozen RTL (commit ce737c3) with the flow of commit e2e9855, from a
clean build folder. The stages up to detailed routing repeated route_1 to the figure, with
the same thread counts, and took about twice as long on this machine (detailed route 6,411 s
against 3,084 s). Slack is from the flow's own extraction at nominal RC, slow corner unless
named.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - clk setup WNS (failing)
     - clk hold WNS slow / fast (failing)
     - design-rule misses
   * - detailed route, extracted (``eco_slack_before.txt``)
     - 6,411 s + 77 s
     - -0.401 ns (7)
     - -0.396 ns (91) / -0.214 ns (113)
     - 39 slew and load pins, one clock net with 16 loads
   * - ECO and final (``final_slack.txt``)
     - 2,677 s + 170 s
     - +0.081 ns (0)
     - -0.069 ns (3) / +0.018 ns (0)
     - 1 slew pin (0.60 ns at a 0.60 ns limit), 1 load pin (0.07 pF at 0.06)

The route stage's repair had judged every net by its estimate, so nets whose routed wire ran
much longer kept their misses. The worst were the write-address registers of rings 3 and 7,
whose D pins saw up to 3.62 ns of slew through single-drive gates, and those same nets
carried the setup misses. The ECO reads the extracted wires again after ``repair_design``
and puts a ``sg13g2_buf_4`` after each driver that still misses (or in front of an SRAM input
whose own 0.6 ns limit is missed). That took 38 buffers in one round, and the second round
found nothing left. Three clock nets with more than eight loads were split, and setup and hold
were repaired in func and then in scan shift. 327 cells changed and 636 nets were routed
again, and detailed routing and two antenna rounds ended with no violation.

.. code-block:: text

   eco: buffer after _180777_/Y for u_ring3.a_addr[7]_reg/D (2.51 3.62 -1.11)
   eco: buffer after _198456_/Y for u_ring7.a_addr[6]_reg/D (2.51 3.43 -0.92)
   eco: buffer in front of u_ring5.u_sram.u_macro/A_DIN[1] (0.60 0.62 -0.03)
   eco: buffer after u_ring7.u_sram.u_macro/B_DOUT[13] for u_ring7.u_sram.u_macro/B_DOUT[13] (0.06 0.08 -0.02)
   eco: 0 design-rule misses from extracted wires, round 1
   eco: 38 buffers for design-rule misses
   eco: 327 cells changed, 636 nets to route again

The final database has 92,880 cells (292 antenna diodes, 188,525 fill cells), 1,830,205 um2 of
standard cells and 59.68% utilization.

The sign-off command extracts at maximum RC for the slow corner, 1.12 times the capacitance
that the flow's extraction gives, so the ECO's nominal figures are not sign-off's. A run of
the sign-off command on the database before the ECO read 62 slew pins over at the slow
corner (worst 4.04 ns), setup -0.945 ns on 22 endpoints and hold -0.507 ns on 145, where
the flow's extraction showed 39, -0.401 ns and -0.396 ns. The next ECO should read the sign-off
command's own parasitics for each corner, as its clean-up step for the misses that are left.
