First full sign-off run, frozen RTL of ce737c3
==============================================

``signoff run signoff/sukkur_bde.toml -j 10 --out build/signoff/sukkur_bde --record`` on the
routed and ECO-repaired GDS of record eco_1 (RTL of ce737c3, flow and configuration of commit
e2e9855), with every check in the modes func, shift and mbist at the slow, typical and fast
corners. ``make signoff SIGNOFF_FLAGS=--record`` started this run first, but the machine ran
out of memory 23 minutes in, while two trial runs shared it, and the operating system ended
the sign-off process. The same command line was then run again with 10 jobs instead of 12, and ``make signoff``
went on to the own checks and the views, which are reported below from that target. Every check
but ``drc`` finished in 34 minutes. The ``drc`` check had run for about 1.5 hours, with
its finished decks (extra1, extra2, extra3, extra5, the kit's well deck and the tiled front-end deck) clean and extra0,
extra4 and the tiled back-end deck still running, when the session ended, so the run has no verdict and wrote no ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - main figure or first miss
   * - lock, design, bench
     - passed
     - 16 of 16 bench runs
   * - coverage
     - passed
     - 98.8% of lines, 97.2% of branches
   * - mutants
     - passed
     - 26 of 30 of all, 15 of 20 of control
   * - gatesim
     - failed
     - synthesized netlist fails every run at cycle 14; final netlist 10 of 12, ahb and frames fail
   * - size
     - passed
     - 64,710 logic cells against 96,000 at the locked limit
   * - equiv
     - failed
     - 14,090 of 14,103 registers differ
   * - rtl
     - failed
     - east_rec_data[35], A_DIN[35] of both banks, about 1,100 registers
   * - structure, crossings
     - passed
     - 11 crossings with their schemes
   * - placement, macros, grid
     - passed
     - -
   * - routing, antenna
     - passed
     - no open, short or antenna violation
   * - power
     - passed
     - standard-cell and macro power of the workload
   * - ir
     - passed
     - 0.49% on VDD, 0.46% on VSS
   * - lvs
     - passed
     - 11 of 11 items
   * - drc
     - not finished
     - six decks finished clean, three still running
   * - corners, parasitics
     - passed
     - maximum RC at slow is 1.12 times the nominal capacitance
   * - slack
     - failed
     - setup -0.411 ns (13), hold -0.273 ns slow (91), recovery in shift -0.301 ns (28)
   * - clocks
     - failed
     - 16 clock pins at 248 ps against 150 ps at the typical corner
   * - electrical
     - failed
     - 42 slew pins, 11 load pins, 78 ports without a buffer
   * - sdc, constrained, exceptions
     - passed
     - -
   * - frozen, rebuilt
     - not applicable
     - nothing frozen, no rebuilt view listed

Timing and electrical misses
----------------------------

The ECO closed setup and left three hold endpoints at the flow's own extraction, which is
nominal. The sign-off command extracts at maximum RC for the slow corner (1.12 times the
capacitance) and minimum RC for the fast one, and there the same database reads:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.41092 ns, ring7_wb_valid_reg/Q to u_ring7.a_addr[2]_reg/D; 13 of 30251 endpoints miss
   hold/func/slow_1p08V_125C: -0.27344 ns, mem_wdata[63]_reg/Q to u_rec_mem1.pin_data[63]_reg/D; 91 of 30169 endpoints miss
   hold/func/fast_1p32V_m40C: -0.099932 ns, west_carrier[1] to u_west_in.port_carrier[1]_reg/D; 20 of 30169 endpoints miss
   recovery/shift/slow_1p08V_125C: -0.30095 ns, rst_n to u_est.u_uw.uw_word[56]_reg/RESET_B; 28 of 4545 endpoints miss
   slew/func/slow_1p08V_125C: 42 pins over; worst _236129_/SCE 2.782 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 11 pins over; worst u_ring3.u_sram.u_macro/A_DOUT[14] 77.05 fF (at most 64)
   port_buffers: 78 ports meet logic with no buffer or pad between
   clocks slew/func/typ_1p20V_25C: 248.15 ps (at most 150), u_est.u_cordic.state[4]_reg/CLK; 16 of 14094 pins over

The setup misses are the ring 7 write-address paths that the ECO buffered. The worst slews
are on the clock gates' SCE pins, which the test_mode net reaches, and repair leaves that
net alone while case analysis holds it. The SRAM output loads are the SRAMs' own 64 fF
limit against the wire to the first gate. No port gets a buffer in the flow. A second ECO
round should read the sign-off command's parasitics for each corner
(``build/signoff/sukkur_bde/parasitics/CORNER.spef``), buffer the ports, and repair the
test_mode net with its case analysis lifted, as placement does.

Netlist checks
--------------

``gatesim`` fails every run on the synthesized netlist at cycle 14, because synthesis left
the SCE pin of all 14,094 scan flops open and the simulator starts each open pin at a random
value, so the flops load their scan input. The same open pins are free inputs of ``equiv``,
which finds 14,090 of 14,103 registers different. On the final netlist, where the floorplan
stage had joined SCE to ``scan_en``, 10 of 12 tests pass from every start. ``ahb`` and
``frames`` fail there on a design fault: a low-word read beyond the readable bank's count
went to the SRAM and returned its random contents (6b9b66d7 for 0), where the interface
specification wants 0 without a macro access. The RTL bench missed it because its SRAMs start
at zero.

``rtl`` cannot pair about 350 registers of the RTL with the netlist. Synthesis recoded 15 state
machines to one-hot under the RTL's register names, merged equal registers (bit 35 of the
record with its sign copy in bit 34, and rings 4 to 7's write-back registers with ring 0's)
and tied off constant ones, so the check compared bits that mean different things.

Commit 5912d63 answers these: synthesis ties SCE to ``scan_en`` and keeps the state encodings,
and the record window returns 0 beyond the count. A trial proof in a scratch folder, on a
copy of the synthesized netlist with SCE tied, passed ``equiv`` against the database after
global route (14,103 of 14,103 registers). With both synthesis changes the ``rtl`` check's
unpaired RTL registers fell from 351 to 34, all of them unreset registers with constant data
that synthesis tied off. Neither fix has been through the flow yet.

Own checks
----------

``make signoff`` ran the own checks on ``final.odb`` and ``9_final.spef`` after the first,
interrupted run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (Icarus, RTL and final netlist)
     - passed, no control output unknown in 298 samples
   * - clock gating (synthesized netlist)
     - passed, 98.2% of flip-flops behind a gate (at least 90%)
   * - scan shift (Verilator, final netlist)
     - passed, eight chains shifted at 20 MHz
   * - utilization and insertion delay
     - passed, 59.68%; ``clk`` registers 3.913 to 4.821 ns (mean 4.431), macros 3.219 to
       3.419 ns, 1.132 ns ahead; ``hclk`` 0.975 to 1.074 ns
   * - power ratios (standard cells, slow corner, routed netlist with parasitics)
     - failed: full load 63.543 mW, two carriers 33.753 mW (53.1%, at most 40%), idle
       7.439 mW (11.7%, at most 15%)

The hand-off views were written for the slow, typical and fast corners, each in a session of
its own.
