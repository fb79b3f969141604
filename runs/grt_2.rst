Global route without overflow: a wider record-bank channel
==========================================================

Trials on copies of the 4-lane tree database (RTL of commit 8b32c98, flow of commit
7bafd6e), 4 threads, judged at global route. The first route converged with no overflow in
every case (layer adjustments 0.45, 0.3, 0.1, 0.1). The trouble came after timing repair.

.. list-table::
   :header-rows: 1

   * - case
     - overflow after repair
     - clk setup WNS (failing)
     - clk hold WNS slow / fast
   * - 80 um channel, as in cts_grt_1
     - 57
     - not kept
     - not kept
   * - 80 um, repair_design without the long-wire limit
     - 54
     - -0.979 ns (28)
     - -0.276 / -0.216 ns
   * - 120 um channel
     - 0
     - -0.515 ns (60)
     - -0.525 / -0.343 ns
   * - 120 um channel and a second repair after the re-route
     - 0 on all three routes
     - -0.233 ns (10), TNS -0.50 ns
     - +0.052 / -0.013 ns

The overflow sat at the east end of the channel between the two record banks. Both banks'
64-bit data buses run the length of that channel, and hold repair put 128 of its 833
delay cells there, on the banks' write data and on the read data into the register file.
Dropping the long-wire buffers barely moved the overflow, so the channel went from 80 to
120 um (``flow/sukkur_bde/floorplan.tcl``). The floorplan check still passes 30 of 30 items,
and utilization is unchanged.

The full re-route after repair also changes the wires of the gated clock nets, and their
delays moved enough to leave hold at -0.5 ns, so ``grt.tcl`` now repairs once more from the
new routes and routes only the changed nets again, which costs about 4 minutes (the stage
took 1,385 s). The macro lead cells and the gates behind them drive about 0.2 pF with slews
of 1.2 to 1.3 ns, which is why the clock moves so much with each route. Stronger drivers
there are the next change to the clock script.

Left after the second repair: setup -0.233 ns on the CORDIC's ``y`` to ``x`` path in the
estimator, hold -0.013 ns at the fast corner on one scan input of ``clk_ctl``, and 28
design-rule misses (slew on the test-mode enable pins and some SRAM pins, fanout 10 on three
nets).

A detailed route of a first trial (hold still at -0.5 ns) had 32,448 violations after
iteration 0 and 9,886 after iteration 1, mostly Metal2 shorts and spacing, at 14 to 16
minutes an iteration. A detailed route on the repaired database was in its first iteration
when this record was written, so no routed database exists yet. Every trial here used the
netlist from before commit ce737c3, and the flow has to be run again on the current RTL.
