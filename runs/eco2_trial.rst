Trial of a second ECO round on the eco_2 database
=================================================

The second ECO round was tried by hand on the final database of eco_2 (the one that signoff_2
and signoff_3 judged), before it became the flow's stages 8_extract2 and 8_eco2 in commit
c069dce. It ran ``flow/scripts/eco.tcl`` with ``ECO_ROUND=2`` at 10 threads in a scratch
build folder, reading the three corner SPEFs that the sign-off command had extracted from that
database in signoff_3, and took 3,171 s. The script at that point had the round prefixes, the
clock-slew buffers per group of sinks and the 0.05 ns hold margin of round 2, but not yet the
late-port-register step, the ban on sg13g2_buf_1 or the higher wire load (all three came from
this trial). Its result was judged by ``signoff run --only
slack,clocks,electrical,rtl,equiv,structure,crossings`` on a configuration generated for the
scratch database.

Before repair, the round read exactly the sign-off figures: setup -1.071 ns on 37 endpoints
and hold -0.047 ns at the slow corner. It then inserted 2 clock buffers (one of them a copy of
round 1's buffer that had served sink groups 1.1 mm apart), 5 design-rule buffers and 2 SRAM-pin
buffers, repaired 33 setup endpoints (4 buffers, 6 cells sized up, 13 pin swaps) and 127 hold
endpoints (122 buffers), and routed 314 nets again.

.. list-table::
   :header-rows: 1

   * - item
     - eco_2 (signoff_3)
     - trial round 2
   * - setup, slow, func and mbist
     - -1.071 ns, 37 endpoints
     - -1.252 ns, 23 endpoints, worst ``u_regs.addr[4]_reg`` to ``rdata[10]_reg``
   * - recovery, slow, shift
     - met
     - -0.467 ns, 80 endpoints, ``rst_n`` to ring 5's walker
   * - hold, every mode and corner
     - -0.047 ns at worst
     - met
   * - clock-pin slew, typical
     - 7 pins, 186 ps at worst
     - met
   * - port skew, slow
     - 0.525 ns
     - 0.526 ns
   * - SRAM pins
     - two BIST_DIN slews, one DOUT load
     - one DOUT load, 64.73 fF against 64 fF
   * - rtl
     - 354 RTL registers unpaired
     - the same
   * - equiv, structure, crossings
     - passed
     - passed

Both new timing misses start at a buffer that the round's ``repair_design`` inserted for a
fanout violation: ``fanout22194``, an sg13g2_buf_1 driving 0.265 pF once routed (1.26 ns of
delay), and ``fanout22195``, another sg13g2_buf_1 on the reset tree, driving 0.177 pF in
shift mode. To measure the placement estimate against the wires, 1,992 signal nets of the
trial's database were estimated from placement and read from its slow-corner SPEF: the
estimate was a median 0.89 of the extracted wire capacitance (10th to 90th percentile 0.72 to
1.20), from nets with at least 2 fF of estimated wire. The flow's ECO therefore keeps sg13g2_buf_1 out of its repairs, raises the signal wire
capacitance of its estimates by 12%, and removes one balancing buffer above a port register
that arrives more than 0.45 ns after the clock's mean (ring 4's scan-out register here). The
trial's database is not kept.
