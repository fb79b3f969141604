Integration notes
=================

Sukkur-BDE is one flat hard block, placed in the chip between the channelizer on its west
side and the per-carrier demodulators on its east side, with the AHB-Lite fabric reaching
its south edge. These notes give what the chip team needs to place, supply, clock and
constrain it. The interface chapter gives the function at the ports, and these notes do not
repeat it.

Every figure below comes from ``make views`` on the final database of run eco_5, which the
flow of commit 3806cf0 made from the RTL freeze 26bc9c3, unless a sentence names another
run. That database is not signed off. When a new final database replaces it, ``make views``
writes every report named here again under ``build/sukkur_bde/views/``, and the tables are
renewed from those reports.


Hand-off views
--------------

``make views`` reads ``build/sukkur_bde/final.odb`` and the filled ``final.gds`` and writes
the views into ``build/sukkur_bde/views/``. It then writes the power and IR reports and runs
the view check (`View check`_). On eco_5 it took 20 and 26 minutes in two runs with three
threads on a busy machine, of which 6 to 10 minutes went to the three corners' sessions,
8 to 9 minutes to the power and IR reports and 6 to 7 minutes to the view check.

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
committed after every flow run that changes the final database. Neither the copy nor the
entries are committed yet, because the final database of the current RTL is still being
built. ``make signoff`` builds the views and runs the view check before
the sign-off command, and writes the power and IR reports after the own checks, because they
read the activity that ``make check-power`` leaves.


Outline
-------

The die is 3,311.28 x 1,655.64 um, twice as wide as it is tall, with its origin at the
lower-left corner. The core is 3,290.88 x 1,640.52 um and starts at (10.08, 7.56) um. The
outline was fixed at RTL freeze from 53% starting utilization (52.90% at the floorplan
stage), and the view check holds the abstract to it. The block is placed in R0, so that the
west pins face the channelizer.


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
groups along each edge, which is this on eco_5:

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

The abstract of eco_5 obstructs every metal, Metal1 to TopMetal2, with one rectangle from
(0, 0) to (3,311.28, 1,648.71) um. The top 6.9 um of the outline carries no obstruction
because that database has no shape there, but the layout's fill reaches into it, so the chip
should keep its wires out of the whole outline on every metal. With the tap pins of taps_1,
which reach the north edge, the obstruction covers the whole outline (0, 0) to
(3,311.28, 1,655.64) um on every layer, the pins included (seen on an abstract of the placed
database only).

The metal fill of eco_5 (``logs/fill.log`` of the flow's fill stage) covers these shares of
the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Free before fill
     - Fill
   * - Metal1
     - 27.8%
     - 18.6%
   * - Metal2
     - 43.1%
     - 20.0%
   * - Metal3
     - 39.4%
     - 19.6%
   * - Metal4
     - 60.5%
     - 34.3%
   * - Metal5
     - 63.6%
     - 37.1%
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

The currents below come from the static analysis at full load on eco_5 (``power/taps.txt``),
as the grid current that leaves each tap. eco_5 still had the taps of the RTL freeze, squares
on the straps with both rails at the same x (the VSS column gives those places), which no
chip strap could reach. The next final database renews the table. The six taps of each rail
carry the full load's 62.23 mA.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Strap
     - x (um)
     - y (um)
     - Current on eco_5 (mA)
   * - VDD
     - north
     - outer
     - 551.88, 1,655.64, 2,759.40
     - 1,631.08
     - 3.94, 16.49, 10.19
   * - VDD
     - south
     - inner
     - 551.88, 1,655.64, 2,759.40
     - 29.56
     - 4.01, 16.99, 10.61
   * - VSS
     - north
     - inner
     - 511.88, 1,615.64, 2,719.40 (eco_5: 551.88, 1,655.64, 2,759.40)
     - 1,611.08
     - 3.97, 16.91, 10.51
   * - VSS
     - south
     - outer
     - 511.88, 1,615.64, 2,719.40 (eco_5: 551.88, 1,655.64, 2,759.40)
     - 9.56
     - 4.04, 16.45, 10.35

The centre taps carry about 27% of their rail each and the west taps about 6%, since the
estimator and six of the rings lie in the middle and east of the die, while the west end
holds the front end and the record banks.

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
     - 61.11
     - 6.10
     - 0.604%
     - 0.612%
   * - Two carriers
     - 22.54
     - 0.73
     - 0.309%
     - 0.338%
   * - Idle
     - 3.29
     - 0.02
     - 0.286%
     - 0.203%

At full load the worst drop lies near the die centre, (1,744, 911) um on VDD and
(1,592, 817) um on VSS, farthest from the taps on both edges. Static drop scales with the
current, so at 1.25 times full load the block drops 0.755% on VDD and 0.766% on VSS, which
is 38% of the specification's 2% per rail. The other 62%, about 1.2% of the supply, is left
for the chip's grid up to the taps, since the drops of the two levels add. The
sign-off command's ``ir`` check, which models the taps its own way, read 0.38% and 0.37% at
full load on eco_4 and has not run on eco_5.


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
   * - ``clk``, 13,976 registers, mean
     - 4.545
     - 2.838
     - 1.883
   * - ``clk`` registers, earliest to latest
     - 3.291 to 5.195
     - 2.017 to 3.142
     - 1.307 to 2.120
   * - ``clk``, 18 SRAM clock pins, mean
     - 3.430
     - 2.109
     - 1.377
   * - Macro clock lead (register mean less macro mean)
     - 1.115
     - 0.729
     - 0.506
   * - ``hclk``, 109 registers, mean
     - 0.924
     - 0.605
     - 0.421
   * - ``hclk`` registers, earliest to latest
     - 0.865 to 0.977
     - 0.570 to 0.642
     - 0.397 to 0.447

At every corner the earliest ``clk`` register arrives with the earliest SRAM clock pin, so
the spread of 1.9 ns at the slow corner includes the macro clock lead. The sign-off command's clock check
passed on eco_5 (precheck_5) with 5% derates, and gave a mean ``clk`` arrival of 4.649 ns
at the slow corner and the registers at ports within 257 ps of that mean.

Each timing model carries its clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``, the earliest and latest register arrival
above. Every other arc of the model counts from the clock edge at our pin and already
includes the insertion, so the models must be timed with propagated clocks. With ideal
clocks OpenSTA takes a tree arc off every constraint and clock-to-output arc of the block,
for example ``min_clock_tree_path`` (3.29 ns) off the west inputs' setup at the slow corner.
A figure at our pins is then optimistic by the distance between the register's own arrival
and that arc, up to the spread of 1.9 ns at the slow corner.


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
     - -3.618 to -1.409
     - -2.280 to -0.972
     - -1.552 to -0.770
   * - ``west_*`` hold, largest
     - 3.725
     - 2.342
     - 1.589
   * - ``ahb_*`` inputs setup
     - -0.253 to 0.505
     - -0.218 to 0.259
     - -0.186 to 0.112
   * - ``ahb_*`` inputs hold, largest
     - 0.362
     - 0.281
     - 0.223
   * - ``east_*`` clock to output, at 10 fF
     - 5.448 to 6.922
     - 3.360 to 4.309
     - 2.189 to 2.863
   * - ``ahb_*`` outputs clock to output, at 20 fF
     - 1.759 to 3.069
     - 1.129 to 1.878
     - 0.764 to 1.189
   * - ``mbist_done``, ``mbist_fail`` clock to output, at 10 fF
     - 5.590 to 5.798
     - 3.401 to 3.524
     - 2.197 to 2.256
   * - ``scan_in[6:0]`` setup, and hold
     - -3.338 to -2.882, 3.450
     - -2.074 to -1.869, 2.140
     - -1.416 to -1.282, 1.455
   * - ``scan_out[6:0]`` clock to output, at 10 fF
     - 5.504 to 6.253
     - 3.434 to 3.832
     - 2.281 to 2.496

As an example, take the west port at the slow corner with our ``clk`` pin reached 4.545 ns
before the channelizer's flops. The channelizer's data must then arrive at our pins within
8.695 - 4.545 + 1.409 - 0.26 = 5.30 ns after the edge at its own flops, against the
budget of 3.5 ns that our SDC assumes, and must hold for 3.725 - 4.545 + 0.05 = -0.77 ns,
which any path meets. In the same way the east outputs leave between 0.90 and 2.38 ns after
the edge at the demodulators' flops.

Every output leaves a port register through its port buffer alone, so the earliest and the
latest clock-to-output of the flat block agree within 0.1 ps, and the model's single arc
serves hold at chip level too. The model has no dependence on the input slew, since its
constraints were taken with an ideal transition at the pins, and we have not measured what a
real driver such as the SDC's ``sg13g2_buf_2`` on the west inputs would change.

``rst_n``, ``hresetn`` and ``mbist_start`` belong to no clock. The block's SDC bounds each
to 8 ns from the pin to its synchronizer, with 2 ns outside, and drops its hold check. The
model cannot hold that bound, so it carries the clocked setup at the synchronizer instead
(-3.948 ns for ``rst_n``, -0.268 ns for ``hresetn`` and -3.861 ns for ``mbist_start`` at the
slow corner) and no hold. The chip must bound these three inputs itself. ``test_mode`` and
``scan_en`` have no arcs, because every mode holds them constant.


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
after global placement (``reports/scan_chains.txt``, from the eco_5 flow's placement).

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

The final database of eco_5 has 259 antenna diodes, and the flow's ``check_antennas`` found
no violation on it (``reports/final_summary.txt``). The sign-off command's antenna check
passed on eco_4 (signoff_4) and has not run on eco_5.

The kit's density deck (``make check-density``, three threads, 21 minutes) passes on the
filled GDS of eco_5 with no marker. The global densities over the layout are these:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 35.08%
     - 35% to 55%
   * - GatPoly
     - 23.37%
     - at least 15%
   * - Metal1, Metal2, Metal3
     - 46.17%, 37.15%, 40.13%
     - 35% to 60%
   * - Metal4, Metal5
     - 49.39%, 44.87%
     - 35% to 60%
   * - TopMetal1, TopMetal2
     - 40.03%, 41.23%
     - 25% to 70%

Note that Activ, which the fill step does not fill, is only 0.08 points above its minimum,
so a database with less cell area can fail it. LVS and the kit's full DRC deck have not run
on a filled layout.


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
linear interpolation between its load points and its rounding to 10 fs. On eco_5 the worst
difference was 0.54 ps (an ``east_rec_data`` output at the fast corner) and the inputs
agreed within 0.01 ps. Five picoseconds is a tenth of the hold uncertainty, while a model of
the wrong corner, or one written with the SDC's port loads (which write_timing_model adds to
each load of its tables, 22 to 62 ps at the slow corner), is well outside it.
``tests/cases/views_bad/expected.txt`` shows the check failing on an abstract with
``west_valid`` moved to the south edge and on the slow model given as the fast one.


Open items
----------

The block is not signed off. The open items of ``signoff/pending`` that reach the chip are
these:

* Hold misses by -0.107 ns (slow), -0.060 ns (typical) and -0.018 ns (fast) on the
  scan-input path from ``ring4_ca_i[6]_reg`` to
  ``u_ring4.u_replay.entry_sample[2][19]_reg/SCD``, in all three modes, with one more
  endpoint a few picoseconds short, at the sign-off command's extraction (precheck_5).
* The rtl check stops undecided, so the final netlist is proved equal to the synthesized
  one but not yet to the RTL.
* The design has 64,876 logic cells against about 32,000 planned.
* The filled layout of eco_5 has not been through LVS, the kit's full DRC deck or the
  sign-off command's layout checks, and its Activ density is 0.08 points above the kit's
  minimum.

These come from the views themselves:

* The taps with their pins to the die edge have gone through the power-grid stage, the view
  of the tap pins and the sign-off command's early run only. No routed database, DRC, LVS or
  IR analysis has used them yet, and the figures above are from eco_5's taps, squares on the
  straps that no chip strap could reach.
* The timing models do not hold the 8 ns bound of ``rst_n``, ``hresetn`` and
  ``mbist_start``, do not depend on input slew, and are meant for propagated clocks.
* The SDC files read the sign-off command's ``/opt/signoff/sdc.tcl``.
* Scan capture is neither constrained nor simulated.
