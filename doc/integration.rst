Integration notes
=================

Sukkur-BDE is one flat hard block, placed in the chip between the channelizer on its west
side and the per-carrier demodulators on its east side, with the AHB-Lite fabric reaching
its south edge. These notes give what the chip team needs to place, supply, clock and
constrain it. The interface chapter gives the function at the ports, and these notes do not
repeat it.

Every figure below comes from the views of the final database of run route_5, which the flow
of commit 2bab539 made from the RTL freeze 562c8f4 with the supply taps of taps_1, unless a
sentence names another run. Figures marked signoff_5 come from the sign-off command's run on
that database inside ``make signoff``, which ended SIGNOFF PASS with 31 checks passed. That
database carries RTL 562c8f4; the RTL fixes 54a8011 and 81db7d1 came after it and have not
been through the flow yet (see `Open items`_). When a new final database replaces it,
``make views`` writes every report named here again under ``build/sukkur_bde/views/``, and
the tables are renewed from those reports.


Hand-off views
--------------

``make views`` reads ``build/sukkur_bde/final.odb`` and the filled ``final.gds`` and writes
the views into ``build/sukkur_bde/views/``. It then writes the power and IR reports and runs
the view check (`View check`_). On route_5, inside ``make signoff`` on a busy machine, the
three corners' sessions ran side by side in 129 to 141 s (``make views-models``), the view
check took about 4 minutes and the power and IR reports 607 s.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``sukkur_bde.gds``
     - The layout with metal fill on Metal1 to TopMetal2
   * - ``sukkur_bde.lef``
     - Abstract: outline, signal and supply pins, obstructions
   * - ``sukkur_bde_slow_1p08V_125C.lib``, ``sukkur_bde_typ_1p20V_25C.lib``,
       ``sukkur_bde_fast_1p32V_m40C.lib``
     - Timing models, one per corner, each written in an OpenROAD session of its own
   * - ``sukkur_bde.v``, ``sukkur_bde_power.v``
     - Netlist without and with supply pins
   * - ``sukkur_bde_<corner>.spef``
     - Parasitics of each corner, from the kit's extraction rules with capacitance scaled by
       1.12 (slow), 1.0 (typical) and 0.88 (fast)
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/mbist.sdc``
     - Constraints of each mode, which all read ``sdc/sukkur_bde.sdc``
   * - ``power/``
     - Power and static drop at full, two-carrier and idle load, and the taps' currents
   * - ``reports/``
     - Pins, clock arrival and port figures at each corner, and the scan chains

The abstract, the three timing models and the SDC files are small enough to commit.
``make views-commit VIEWS_RUN=<run>`` copies the last views into ``views/`` with a note that
names the run and the database. Once the views of the database that sign-off judges are
committed there, ``[[rebuilt]]`` entries in ``signoff/sukkur_bde.toml`` make the sign-off
command's rebuilt check hold that copy equal to fresh views, so the copy must be renewed and
committed after every flow run that changes the final database. ``views/`` now holds the
views of route_5, and its note names that run and the database (sha256 51b8ae85b16b4755).
The rebuilt check of signoff_5 passed 8 of 8 items on them. ``make signoff`` builds the
views and runs the view check before the sign-off command, and writes the power and IR
reports after the own checks, because they read the activity that ``make check-power``
leaves.


Outline
-------

The die is 3,311.28 x 1,655.64 um, twice as wide as it is tall, with its origin at the
lower-left corner. The core is 3,290.88 x 1,640.52 um and starts at (10.08, 7.56) um. The
outline was fixed at RTL freeze from 53% starting utilization (53.04% at the floorplan
stage of route_5), and the view check holds the abstract to it. The block is placed in R0,
so that the west pins face the channelizer.


Pins
----

All signal pins sit on the die edge, on the planned edge and layer. Pins on the west and
east edges are horizontal, on Metal3, and those on the south edge are vertical, on Metal2.
Each pin is a shape of 0.20 um across the edge and 0.72 um into the block. The view check
reads the figures below from the abstract (``reports/pins.txt``). Positions are pin centres
along the edge, in um from the lower-left corner, so the west and east edges count upward
and the south edge counts eastward.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
     - Least pitch (um)
     - Widest gap (um)
   * - West
     - Metal3
     - 29
     - 728.28
     - 787.08
     - 2.10
     - 2.10
   * - East
     - Metal3
     - 94
     - 677.88
     - 1,085.28
     - 2.10
     - 111.30
   * - South
     - Metal2
     - 118
     - 30.72
     - 1,192.32
     - 2.40
     - 444.00

Each bus is kept together in bit order, bit 0 lowest. The pin placer chose the order of the
groups along each edge, which is this on route_5:

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups, from the lower end, with the span of each bus (um)
   * - West
     - ``west_valid`` 728.28, ``west_slot``, ``west_carrier`` 732.48 to 736.68, ``west_i``
       738.78 to 761.88, ``west_q`` 763.98 to 787.08
   * - East
     - ``east_i`` 677.88 to 700.98, ``east_rec_valid`` 805.98, ``east_valid``, ``east_slot``,
       ``east_rec_data`` 812.28 to 944.58, ``east_q`` 946.68 to 969.78, ``east_carrier``
       1,081.08 to 1,085.28
   * - South
     - ``ahb_hburst`` 30.72 to 35.52, ``scan_in`` 49.92 to 66.72, ``ahb_hprot`` 510.72 to
       517.92, ``scan_out`` 529.92 to 546.72, ``ahb_hwrite`` 966.72, ``test_mode``,
       ``scan_en``, ``rst_n``, ``mbist_start``, ``mbist_fail``, ``mbist_done``, ``hresetn``,
       ``hclk``, ``clk`` 988.32, ``ahb_hrdata`` 990.72 to 1,065.12, ``ahb_hwdata`` 1,067.52 to
       1,141.92, ``ahb_haddr`` 1,144.32 to 1,170.72, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_htrans`` 1,180.32 to 1,182.72, ``ahb_hsel``, ``ahb_hsize``
       1,187.52 to 1,192.32

Single pins follow their neighbour at the edge's least pitch. Note that ``east_i`` and
``east_q`` lie on either side of the record bus, about 245 um apart, and ``east_carrier``
another 111 um further north, so the demodulators' sample bus must gather from 677 to
1,086 um. The south pins fill the free south-west corner west of ring 4, and ``ahb_hburst``,
``ahb_hprot`` and the scan ports stand apart from the rest of the AHB group.


Layers, obstructions and fill
-----------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails along the rows, Metal5 straps across
the macros, TopMetal1 straps north to south (4 um wide, in VDD and VSS pairs on a 72 um
pitch) and two TopMetal2 straps per rail along the north and south edges (15 um wide, 5 um
apart). The filled layout also has fill on all seven metals across the die outside the SRAMs,
up to 0.42 um from the die edge on Metal1 to Metal5 and up to 3 um on TopMetal1 and
TopMetal2.

The abstract of route_5 obstructs every metal, Metal1 to TopMetal2, with one rectangle over
the whole outline, from (0, 0) to (3,311.28, 1,655.64) um. The tap pins reach the north and
south edges, so the database has shapes up to the die edge and no strip of the outline is
left open. The obstruction covers the pins too, and the chip must keep its wires out of the
whole outline on every metal.

The metal fill of route_5 (``logs/fill.log`` of the flow's fill stage) covers these shares of
the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Free before fill
     - Fill
   * - Metal1
     - 27.9%
     - 18.6%
   * - Metal2
     - 43.2%
     - 19.9%
   * - Metal3
     - 38.8%
     - 19.2%
   * - Metal4
     - 60.6%
     - 34.3%
   * - Metal5
     - 64.2%
     - 37.5%
   * - TopMetal1
     - 54.1%
     - 29.1%
   * - TopMetal2
     - 70.5%
     - 37.7%


Supply taps
-----------

Supply enters at six taps per rail. Each tap is a TopMetal2 pin 15 um wide, the width of
the edge strap, that runs from the rail's edge strap to the die edge, and the chip's strap of
that rail meets it there. VDD's taps sit at one sixth, one half and five sixths of the die
width and each VSS tap 40 um west of a VDD tap. On each edge the outer strap has a 25 um gap
at each of the inner rail's taps, and the inner rail's pin passes through it with 5 um to
either side. The chip's straps must therefore arrive at right angles to the edge, one rail's
15 um strap at each tap, with at least 25 um between the two rails' straps (40 um between
centres). Because the abstract's TopMetal2 obstruction covers the pins, each chip strap must
be 15 um wide, centred on its tap's x, and end exactly on the die edge, where it abuts the
pin. A strap that stops short leaves a gap, and one that overlaps the pin runs into the
block's obstruction. The view check holds each of the sign-off command's power sources to a
pin of its rail that reaches the die edge.

The currents below come from the static analysis at full load on route_5 (``power/taps.txt``),
as the grid current that leaves each tap. The six taps of each rail carry the full load's
61.96 mA.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Strap
     - x (um)
     - y (um)
     - Current (mA)
   * - VDD
     - north
     - outer
     - 551.88, 1,655.64, 2,759.40
     - 1,631.08
     - 4.43, 16.42, 6.94
   * - VDD
     - south
     - inner
     - 551.88, 1,655.64, 2,759.40
     - 29.56
     - 4.65, 17.89, 11.63
   * - VSS
     - north
     - inner
     - 511.88, 1,615.64, 2,719.40
     - 1,611.08
     - 4.62, 17.47, 12.09
   * - VSS
     - south
     - outer
     - 511.88, 1,615.64, 2,719.40
     - 9.56
     - 2.15, 14.04, 11.57

The centre taps carry 23% to 29% of their rail each and the west taps 3.5% to 7.5%, since
the estimator and six of the rings lie in the middle and east of the die, while the west end
holds the front end and the record banks. The split between the north and south taps is
uneven too (on VSS the south-west tap carries 2.15 mA and the north-west tap 4.62 mA).

The edge straps run from x = 52.08 um (VDD) or 44.08 um (VSS) to 3,296.08 um or 3,288.08 um.


Static IR drop
--------------

The static drop is analysed on the final database with the slow corner's parasitics, with
each tap as a 15 um source at 1.08 V, and each load's activity from the testbench run that
``make check-power`` records (``power/summary.txt``).

.. list-table::
   :header-rows: 1

   * - Load
     - Cells (mW)
     - Macros (mW)
     - Worst drop VDD
     - Worst drop VSS
   * - Full (``workload``)
     - 60.81
     - 6.10
     - 0.594%
     - 0.855%
   * - Two carriers
     - 22.53
     - 0.73
     - 0.287%
     - 0.358%
   * - Idle
     - 3.30
     - 0.02
     - 0.271%
     - 0.219%

At full load the worst drop lies in the middle of the die, (1,448, 670) um on VDD and
(1,633, 855) um on VSS, far from the taps on both edges. Static drop scales with the
current, so at 1.25 times full load the block drops 0.743% on VDD and 1.069% on VSS, which
is 37% and 53% of the specification's 2% per rail. The rest, about 1.26% of the supply on
VDD and 0.93% on VSS, is left for the chip's grid up to the taps, since the drops of the two
levels add. Note that VSS takes the larger share, so the chip's VSS grid has the tighter
budget. The sign-off command's ``ir`` check, which models the taps its own way and
reads its own activity (58.6 mW), passed on signoff_5 with 0.41% on VDD and 0.42% on VSS at
full load.


Clocks
------

``clk`` (115 MHz, 8.695 ns) and ``hclk`` (50 MHz, 20 ns) are asynchronous to each other,
and both enter on the south edge. The block's port budgets count from the mean arrival of
each clock at its registers, so the chip's clock tree should reach our ``clk`` and ``hclk``
pins earlier than its own flops by that mean arrival. The table gives the arrival at the
register clock pins and at the SRAM clock pins without derates (``reports/clocks_*.txt``).

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, 13,976 register clock pins, mean
     - 4.384
     - 2.731
     - 1.806
   * - ``clk`` registers, earliest to latest (spread)
     - 3.111 to 6.050 (2.939)
     - 1.920 to 3.681 (1.761)
     - 1.253 to 2.322 (1.069)
   * - ``clk``, 18 SRAM clock pins, mean
     - 3.226
     - 1.975
     - 1.282
   * - Macro clock lead (register mean less macro mean)
     - 1.158
     - 0.756
     - 0.524
   * - ``hclk``, 109 registers, mean
     - 0.972
     - 0.633
     - 0.440
   * - ``hclk`` registers, earliest to latest (spread)
     - 0.915 to 0.999 (0.084)
     - 0.597 to 0.653 (0.056)
     - 0.415 to 0.454 (0.039)

Note that the report takes every sequential clock pin on ``clk`` as a register, so its
13,976 pins are the 13,958 flip-flops and the 18 SRAM clock pins. Its earliest ``clk``
arrival at each corner is therefore an SRAM clock pin, and the spread of 2.9 ns at the slow
corner includes the macro clock lead. The earliest flip-flop is not in the report. The
sign-off run signoff_5, with its own extraction and 5% derates, puts the 13,958 ``clk``
flip-flops between 3.988 and 6.154 ns at the slow corner with a mean of 4.490 ns, and the
109 ``hclk`` flip-flops between 1.023 and 1.111 ns (mean 1.081 ns). Its clock check passed
24 of 24 items.

Each timing model carries its clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``, the earliest and latest register arrival
above. Every other arc of the model counts from the clock edge at our pin and already
includes the insertion, so the models must be timed with propagated clocks. With ideal
clocks OpenSTA takes a tree arc off every constraint and clock-to-output arc of the block,
for example ``min_clock_tree_path`` (3.11 ns) off the west inputs' setup at the slow corner.
A figure at our pins is then optimistic by the distance between the register's own arrival
and that arc, up to the spread of 2.9 ns at the slow corner.


Port timing
-----------

The timing models were written from the final netlist and each corner's parasitics with the
functional SDC. Its port budgets, drivers, loads and derates do not enter them, because the
chip applies its own. Inputs have setup and hold constraints against their clock, and outputs a
clock-to-output arc indexed by the load on the pin (1 to 600 fF). The table gives the range
over each group of ports (``reports/ports_*.txt``), counted from the clock edge at our pin
with propagated clocks. A negative setup figure means that data may arrive after the edge
at our pin, since the capturing registers see that edge later.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports and figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``west_*`` setup
     - -3.372 to -0.783
     - -2.116 to -0.579
     - -1.436 to -0.486
   * - ``west_*`` hold, largest
     - 3.480
     - 2.179
     - 1.473
   * - ``ahb_*`` inputs setup
     - -0.270 to 0.640
     - -0.223 to 0.336
     - -0.187 to 0.157
   * - ``ahb_*`` inputs hold, largest
     - 0.379
     - 0.286
     - 0.224
   * - ``east_*`` clock to output, at 10 fF
     - 5.834 to 7.193
     - 3.567 to 4.368
     - 2.290 to 2.852
   * - ``ahb_*`` outputs clock to output, at 20 fF
     - 1.790 to 2.717
     - 1.147 to 1.663
     - 0.777 to 1.062
   * - ``mbist_done``, ``mbist_fail`` clock to output, at 10 fF
     - 5.546 to 5.716
     - 3.366 to 3.471
     - 2.164 to 2.218
   * - ``scan_in[6:0]`` setup, and hold
     - -3.262 to -2.915, 3.374
     - -2.076 to -1.782, 2.137
     - -1.419 to -1.108, 1.458
   * - ``scan_out[6:0]`` clock to output, at 10 fF
     - 5.132 to 7.047
     - 3.212 to 4.249
     - 2.148 to 2.667

As an example, take the west port at the slow corner with our ``clk`` pin reached 4.384 ns
before the channelizer's flops. The channelizer's data must then arrive at our pins within
8.695 - 4.384 + 0.783 - 0.26 = 4.83 ns after the edge at its own flops, against the
budget of 3.5 ns that our SDC assumes, and must hold for 3.480 - 4.384 + 0.05 = -0.85 ns,
which any path meets. In the same way the east outputs leave between 1.45 and 2.81 ns after
the edge at the demodulators' flops.

Every output leaves a port register through its port buffer alone, so the earliest and the
latest clock-to-output of the flat block agree within 0.1 ps, and the model's single arc
serves hold at chip level too. The model has no dependence on the input slew, since its
constraints were taken with an ideal transition at the pins, and we have not measured what a
real driver such as the SDC's ``sg13g2_buf_2`` on the west inputs would change.

``rst_n``, ``hresetn`` and ``mbist_start`` belong to no clock. The block's SDC bounds each
to 8 ns from the pin to its synchronizer, with 2 ns outside, and drops its hold check. The
model cannot hold that bound, so it carries the clocked setup at the synchronizer instead
(-3.725 ns for ``rst_n``, -0.413 ns for ``hresetn`` and -3.790 to -3.773 ns for
``mbist_start`` at the slow corner) and no hold. The chip must bound these three inputs
itself. ``test_mode`` and ``scan_en`` have no arcs, because every mode holds them constant.


Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the bus interface on ``hclk``. Each is
asserted asynchronously and released two edges of its own clock later through a reset
synchronizer, and each may be asserted and released alone, in any order against the other.
Each must stay low for at least four cycles of its clock, with that clock running. The
interface chapter gives what each reset does at the ports.

After ``rst_n`` rises, the ``clk`` domain leaves reset two ``clk`` edges later and the
register file is ready 16 ``clk`` cycles after that. An access that the host starts before
then waits and is served normally, and every access while ``rst_n`` is low waits 16 cycles
and gets ERROR. After ``hresetn`` rises, ``ahb_hreadyout`` goes high two ``hclk`` edges
later. When ``rst_n`` falls, the east outputs fall to zero at once, not at a clock edge, so
the demodulators should be reset with the block or ignore that cycle. The chip's reset
controller can therefore release both resets together, and the host's first access then
waits for the ``clk`` domain on its own.

In scan shift ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``hresetn``
reach the flops directly and must be held high while shifting.


Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - ``sdc/func.sdc``
     - 0
     - 0
     - ``clk`` 8.695 ns, ``hclk`` 20 ns
   * - Scan shift
     - ``sdc/shift.sdc``
     - 1
     - 1
     - both 50 ns
   * - Memory BIST
     - ``sdc/mbist.sdc``
     - 0
     - 0
     - ``clk`` 8.695 ns, ``hclk`` 20 ns

Each mode's file sets its mode and reads ``sukkur_bde.sdc``, which holds the clocks, case
analysis, drivers, loads, the port budgets of the interface chapter and the exceptions, each
with its reason. The port budgets refer to a register whose clock arrival is nearest the
mean, through ``/opt/signoff/sdc.tcl``, the sign-off command's own file, which the chip's
timing tool must also be able to read when it times the block's netlist flat. The constraints
also set 5% derates, which a chip analysis with the block's own parasitics replaces by its
own.


Scan chains
-----------

Synthesis maps every flop to a scan flop, and the flow stitches eight chains by location
after global placement (``reports/scan_chains.txt``, from the placement of route_5).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,994 each
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``hclk``
     - 109
     - ``scan_in[7]``, ``scan_out[7]``

A shift goes as follows:

1. Hold ``rst_n`` and ``hresetn`` high, stop both clocks and raise ``test_mode``. The clock
   gates then pass their clock and the reset synchronizers pass their pins.
2. Raise ``scan_en``.
3. Run ``clk`` and ``hclk`` at 20 MHz. The seven ``clk`` chains take 1,994 cycles to load
   or unload (99.7 us) and chain 7 takes 109 ``hclk`` cycles, and the chains shift
   together.
4. Stop the clocks before ``scan_en`` or ``test_mode`` changes, since neither is timed.

The tester drives ``scan_in`` and samples ``scan_out`` with 40% of the 50 ns period on
either side of the block. ``make check-scan`` shifts a pattern through every chain of the
final netlist. Capture with ``scan_en`` low is neither constrained nor simulated, and no
test pattern set exists.


Memory BIST
-----------

Memory BIST tests all ten SRAMs in parallel with March C- through their BIST ports, followed
by two read passes of every ring over port B, at the functional clocks with ``test_mode``
low.

1. The host disables every carrier and waits until ``STATUS`` bits [16:0] read 0, so that
   all carriers are off, the estimator is idle and no record access is in flight.
2. The tester raises ``mbist_start``, which is taken through a two-flop synchronizer. Only a
   rising edge counts, and a rising edge during a run is ignored.
3. If the block is not idle, the request is refused, ``MBIST_REFUSED`` in ``STATUS`` is set
   and ``mbist_done`` keeps its value. The host clears the flag with ``BANK_CMD`` bit 8.
4. An accepted request clears ``mbist_done`` and ``mbist_fail``. Record-window accesses get
   ERROR and carrier enables wait until the run ends.
5. ``mbist_done`` rises at the end with ``mbist_fail`` valid, and both hold until the next
   accepted start or ``rst_n``.

An accepted start returns the record banks to their reset state, with bank 0 as the write
bank at the current frame number, as the interface chapter gives it. The records of the last
frames are lost, and the rings are anchored again when their carriers are next enabled. The bench run ``mbist``
covers the protocol, including a start under traffic that is refused.


Antennas and density
--------------------

The final database of route_5 has 278 antenna diodes, and the flow's ``check_antennas`` found
no violation on it (``reports/final_summary.txt``). The sign-off command's antenna check
passed on it too (signoff_5).

The kit's density deck passed on the filled GDS of route_5 with no marker, run then by the
project's own density check. Since sign-off 1.6 the sign-off command's ``drc`` runs the same
rules. On route_7, whose filler cells left Activ short (signoff_6), the fill script now adds
Activ fill outside the cells. The global densities of route_5 are these:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 35.07%
     - 35% to 55%
   * - GatPoly
     - 23.38%
     - at least 15%
   * - Metal1, Metal2, Metal3
     - 46.17%, 37.06%, 39.87%
     - 35% to 60%
   * - Metal4, Metal5
     - 49.39%, 45.13%
     - 35% to 60%
   * - TopMetal1, TopMetal2
     - 40.03%, 41.25%
     - 25% to 70%

Note that Activ, which the fill step does not fill, is only 0.07 points above its minimum,
so a database with less cell area can fail it. The sign-off command's LVS passed 11 of 11
items on the filled GDS of route_5 (signoff_5, SRAMs as the kit's black boxes), and its
``drc`` check, which runs the kit's DRC deck on the same GDS, passed 3 of 3 items in 9,606 s
(density rules not checked by that command; the own density check above covers them).


View check
----------

``make check-views`` runs at the end of ``make views`` and uses the views as the chip team
would. It fails when a tool, a view or a figure is missing.

* OpenROAD reads the abstract with the kit's technology LEF. The outline must be the frozen
  one, every port of the netlist must have one pin on its planned edge and layer, with each
  bus in bit order, the supply pins must be the sign-off command's taps, and Metal1 to Metal5
  must be obstructed over the outline.
* For each corner, OpenSTA times the flat netlist with that corner's SPEF and the functional
  SDC, without drivers, loads, derates and port budgets, as the model was written. Each
  input gets a zero input delay and each output a zero output delay against the clock edge
  at its pin, with no uncertainty. OpenSTA then reads the corner's timing model alone,
  instantiates it in a wrapper with the same loads and propagated clocks, and the setup and
  hold figure of every input and the clock-to-output of every output, for both edges, must
  agree with the flat figure within 5 ps.

The tolerance covers what can differ between the two when the model is right: the model's
linear interpolation between its load points and its rounding to 10 fs. On route_5 the view
check passed. The abstract met all 11 of its items, and the models agreed with the flat block
as follows:

.. list-table::
   :header-rows: 1

   * - Worst difference
     - Slow
     - Typical
     - Fast
   * - Inputs (99 ports)
     - 0.01 ps
     - 0.01 ps
     - 0.01 ps
   * - Outputs (138 ports)
     - 0.38 ps (``east_carrier[2]``)
     - 0.42 ps (``mbist_done``)
     - 0.47 ps (``mbist_done``)

Five picoseconds is a tenth of the hold uncertainty, while a model of the wrong corner, or one
written with the SDC's port loads (which write_timing_model adds to each load of its tables,
22 to 62 ps at the slow corner on eco_5), is well outside it.
``tests/cases/views_bad/expected.txt`` shows the check failing on an abstract with
``west_valid`` moved to the south edge and on the slow model given as the fast one.


Open items
----------

The database of these views is signed off (signoff_5, SIGNOFF PASS), but for RTL 562c8f4.
These items that reach the chip are still open:

* Directed bench runs added after signoff_5 found three misses of RTL 562c8f4 under west
  traffic that keeps the port rule (records out of order after an estimator backlog,
  refresh anchors late or lost in dense traffic, a lost lag walker). RTL 54a8011 and
  81db7d1 fix them with 15% more logic cells; these views and their figures do not have
  the fix until its flow and sign-off run replace route_5.
* Activ density is 0.07 points above the kit's minimum.
* The rtl check passed 7 of 7 items on signoff_5, but one of its 46,379 compare points
  (``u_est.u_fft.u_peak.even_bin[0]``) rests on 20,000 random cycles and not on a proof.

These come from the views themselves:

* The clock reports of route_5's views count the 18 SRAM clock pins among the ``clk``
  registers, so they give no earliest flip-flop arrival (`Clocks`_). The views script now
  leaves the SRAM clock pins out (13,958 flip-flops of ``clk`` on route_5); the reports
  change with the next ``make views``.
* The timing models do not hold the 8 ns bound of ``rst_n``, ``hresetn`` and
  ``mbist_start``, do not depend on input slew, and are meant for propagated clocks.
* The SDC files read the sign-off command's ``/opt/signoff/sdc.tcl``.
* Scan capture is neither constrained nor simulated.
