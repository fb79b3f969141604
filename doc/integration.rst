Integration notes
=================

Sukkur-BDE is one flat hard block, placed in the chip between the channelizer on its west
side and the per-carrier demodulators on its east side, with the AHB-Lite fabric reaching
its south edge. These notes give what the chip team needs to place, supply, clock and
constrain it. The interface chapter gives the function at the ports, and these notes do not
repeat it.

Every figure below comes from run route_13 unless a sentence names another run. Its final
database carries RTL 5497edc and was made by the flow of commit b8d598c, which took route_12's
stages up to the hold stage and ran the closing stage, the fast-corner hold stage and the
final stage after them. ``make views-models`` wrote the views, the port budgets and the clock
and scan reports from that database, ``make views-power`` the power, drop and tap reports, and
``make check-views`` the pin and port reports. Figures marked signoff_12 come from the
sign-off command's run on the same database, which ended SIGNOFF FAIL (`Open items`_). The
global densities come from its density rules, since the project no longer has a density check
of its own. These notes do not describe release 1.0, whose database was route_8 (RTL 81db7d1).


Hand-off views
--------------

``make views`` reads ``build/sukkur_bde/final.odb`` and the filled ``final.gds`` and writes
the views into ``build/sukkur_bde/views/``. It then writes the power and IR reports and runs
the view check (`View check`_). On route_13 the three corners ran side by side in 591 to 599 s
(``make views-models``). In each, the session that writes the views took about 2 minutes and
the sessions that resolve the SDC of the four modes about 2 minutes each. The power and IR
reports took 419 s.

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
   * - ``sdc/<mode>_<corner>.sdc``
     - Constraints of each mode (``func``, ``shift``, ``capture``, ``mbist``) at each corner,
       for example ``sdc/capture_slow_1p08V_125C.sdc``
   * - ``power/``
     - Power and static drop at full, two-carrier and idle load, and the taps' currents
   * - ``reports/``
     - Clock arrival at each corner, the port budgets of each mode and corner as the flow's
       SDC times them, and the scan chains. The view check adds the pin and port reports.

The abstract, the three timing models and the twelve SDC files are small enough to commit.
``make views-commit VIEWS_RUN=<run>`` copies the last views into ``views/`` with a note that
names the run and the database. ``[[rebuilt]]`` entries in ``signoff/sukkur_bde.toml`` make
the sign-off command's rebuilt check hold that copy equal to fresh views, so the copy must be
renewed and committed after every flow run that changes the final database. ``views/`` holds
the views of route_13, and its note names that run and the database (sha256
2324eaf96c2a3c3c). The rebuilt check of signoff_12 passed 16 of 16 items on them. ``make
signoff`` builds the views and runs the view check before the sign-off command, and writes
the power and IR reports after the own checks, because they read the activity that ``make
check-power`` leaves.


Outline
-------

The die is 3,311.28 x 1,655.64 um, twice as wide as it is tall, with its origin at the
lower-left corner. The core is 3,290.88 x 1,640.52 um and starts at (10.08, 7.56) um. The
outline was fixed at RTL freeze from 53% starting utilization, and the view check holds the
abstract to it. RTL 5497edc has more logic than the RTL that sized the outline and starts at
59.00% at the floorplan stage (``reports/floorplan.txt``). The final database holds 120,230
cells at 64.05% utilization (``reports/final_summary.txt``). The block is placed in R0, so
that the west pins face the channelizer.

Inside the core, a hard placement blockage covers the strip south of record bank 0, from the
core's west edge to 10 um east of the bank and from 15 um above the south core edge up to
the bank. No vertical wire crosses a record bank below Metal5, so logic placed in that strip
could reach the rest of the block only round the banks' east end. The 15 um band along the
core edge keeps the south pins' port buffers beside their pins. The blockage is internal to
the block and does not appear in the abstract.


Pins
----

All signal pins sit on the die edge, on the planned edge and layer. Pins on the west and east
edges are horizontal, on Metal3, and those on the south edge are vertical, on Metal2. Each pin
is a shape of 0.20 um across the edge and 0.72 um into the block. The view check reads the
figures below from the abstract (``reports/pins.txt``). Positions are pin centres along the
edge, in um from the lower-left corner, so the west and east edges count upward and the south
edge counts eastward.

=====  ======  ====  =========  ========  ================  ===============
Edge   Layer   Pins  From (um)  To (um)   Least pitch (um)  Widest gap (um)
=====  ======  ====  =========  ========  ================  ===============
West   Metal3    29     728.28    787.08              2.10             2.10
East   Metal3    94     677.88  1,085.28              2.10           111.30
South  Metal2   118      30.72  1,192.32              2.40           444.00
=====  ======  ====  =========  ========  ================  ===============

Each bus is kept together in bit order, bit 0 lowest. The pin placer chose the order of the
groups along each edge:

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

Signals are routed on Metal2 to Metal5. The grid uses Metal1 rails along the rows, Metal5
straps across the macros, TopMetal1 straps north to south (4 um wide, in VDD and VSS pairs on
a 72 um pitch) and two TopMetal2 straps per rail along the north and south edges (15 um wide,
5 um apart). The filled layout also has fill on all seven metals across the die outside the SRAMs,
up to 0.42 um from the die edge on Metal1 to Metal5 and up to 3 um on TopMetal1 and
TopMetal2. It also has Activ fill in squares of 3.4 um where no cell lies (the die margin and
the macros' halos), 1.1 um clear of every cell outline.

The abstract obstructs every metal, Metal1 to TopMetal2, with one rectangle over the whole
outline, from (0, 0) to (3,311.28, 1,655.64) um. The tap pins reach the north and
south edges, so the database has shapes up to the die edge and no strip of the outline is
left open. The obstruction covers the pins too, and the chip must keep its wires out of the
whole outline on every metal.

The fill (``logs/fill.log`` of the flow's fill stage) covers these shares of the die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Free before fill
     - Fill
   * - Activ
     - 6.4%
     - 2.28%
   * - Metal1
     - 24.6%
     - 15.8%
   * - Metal2
     - 37.6%
     - 18.3%
   * - Metal3
     - 32.4%
     - 14.9%
   * - Metal4
     - 56.8%
     - 31.3%
   * - Metal5
     - 58.7%
     - 33.7%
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

The currents below come from the static analysis at full load (``power/taps.txt``), as the
grid current that leaves each tap. The six taps of each rail carry the full load's 53.47 mA.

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
     - 6.18, 12.40, 6.58
   * - VDD
     - south
     - inner
     - 551.88, 1,655.64, 2,759.40
     - 29.56
     - 5.86, 12.41, 10.04
   * - VSS
     - north
     - inner
     - 511.88, 1,615.64, 2,719.40
     - 1,611.08
     - 6.88, 13.32, 10.82
   * - VSS
     - south
     - outer
     - 511.88, 1,615.64, 2,719.40
     - 9.56
     - 2.76, 10.12, 9.57

The centre taps carry 19% to 25% of their rail each, the east taps 12% to 20% and the west
taps 5% to 13%. The split between the north and south taps is uneven too (on VSS the
south-west tap carries 2.76 mA and the north-west tap 6.88 mA).

The edge straps run from x = 52.08 um (VDD) or 44.08 um (VSS) to 3,296.08 um or 3,288.08 um.


Static IR drop
--------------

The static drop is analysed on the final database with the slow corner's parasitics, with
each tap as a 15 um source at 1.08 V, and each load's activity from the testbench run that
``make check-power`` records on the final netlist (``power/summary.txt``).

.. list-table::
   :header-rows: 1

   * - Load
     - Cells (mW)
     - Macros (mW)
     - Worst drop VDD
     - Worst drop VSS
   * - Full (``workload``)
     - 51.52
     - 6.22
     - 0.502%
     - 0.654%
   * - Two carriers
     - 18.79
     - 0.75
     - 0.366%
     - 0.280%
   * - Idle
     - 3.70
     - 0.02
     - 0.348%
     - 0.211%

At full load the worst drop lies between the taps, at (1,035, 911) um on VDD and
(2,230, 529) um on VSS, away from both edges. At two carriers and idle the worst VDD drop lies
at the west edge, at (11, 744) um, beside the west pins' input buffers. Static drop scales
with the current, so at 1.25 times full load the block drops 0.627% on VDD and 0.817% on VSS,
which is 31.4% and 40.8% of the specification's 2% per rail. The rest, about 1.37% of the
supply on VDD and 1.18% on VSS, is left for the chip's grid up to the taps, since the drops of
the two levels add. The sign-off command's ``ir`` check, which models the taps its own way
and reads its own activity (50.61 mW), passed on signoff_12 with 0.291% on VDD and 0.297% on
VSS at full load.


Clocks
------

``clk`` (115 MHz, 8.695 ns) and ``hclk`` (50 MHz, 20 ns) are asynchronous to each other,
and both enter on the south edge. The block's port budgets count from the mean arrival of
each clock at its registers, so the chip's clock tree should reach our ``clk`` and ``hclk``
pins earlier than its own flops by that mean arrival. The table gives the arrival at the
flip-flop clock pins and at the SRAM clock pins without derates (``reports/clocks_*.txt``).

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, 16,234 flip-flops, mean
     - 5.996
     - 3.654
     - 2.345
   * - ``clk`` flip-flops, earliest to latest (spread)
     - 4.912 to 7.623 (2.711)
     - 2.995 to 4.539 (1.544)
     - 1.928 to 2.843 (0.915)
   * - ``clk``, 18 SRAM clock pins, mean
     - 4.636
     - 2.836
     - 1.830
   * - ``clk`` SRAM clock pins, earliest to latest (spread)
     - 4.177 to 5.028 (0.852)
     - 2.561 to 3.090 (0.529)
     - 1.657 to 2.006 (0.349)
   * - Macro clock lead (flip-flop mean less macro mean)
     - 1.360
     - 0.818
     - 0.515
   * - ``hclk``, 109 flip-flops, mean
     - 1.289
     - 0.813
     - 0.539
   * - ``hclk`` flip-flops, earliest to latest (spread)
     - 1.142 to 1.412 (0.270)
     - 0.729 to 0.890 (0.161)
     - 0.491 to 0.586 (0.095)

The flow builds the tree from ``sg13g2_buf_4`` (specification, Clocking). Its spread of
2.711 ns at the slow corner is answered inside the block by the ECO rounds, the closing stage
and the fast-corner hold stage.

The report lists the flip-flops and the SRAM clock pins apart, and the 16,234 ``clk`` and
109 ``hclk`` flip-flops are all of the block's 16,343 scan flops. At the slow corner the
earliest SRAM clock pin is 0.735 ns ahead of the earliest flip-flop. The sign-off command's
clock check passed on signoff_12. At the slow corner every ``clk`` port register lies within
0.421 ns of the mean (0.5 ns allowed) and every ``hclk`` port register within 0.148 ns
(0.6 ns allowed). The command measures the mean with the SDC's ``sg13g2_buf_8`` driving each
clock port, and its means at the slow corner, 6.113 ns for ``clk`` and 1.435 ns for ``hclk``,
are later than those of the table, which count from an ideal edge at our pin.

Each timing model carries its clock insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``, the earliest and latest arrival at any
clock pin of that clock, the SRAM clock pins included. For the rising edge of ``clk`` at the
slow corner these are 4.18 ns, at an SRAM clock pin, and 7.62 ns. Every other arc of the
model counts from the clock edge at our pin and already includes the insertion, so the
models must be timed with propagated clocks. With ideal clocks OpenSTA takes a tree arc off
every constraint and clock-to-output arc of the block, for example ``min_clock_tree_path``
(4.18 ns) off the west inputs' setup at the slow corner. A figure at our pins is then
optimistic by the distance between the register's own arrival and that arc, up to 3.45 ns
at the slow corner.


Port timing
-----------

The timing models were written from the final netlist and each corner's parasitics with the
functional SDC. Its port budgets, drivers, loads and derates do not enter them, because the
chip applies its own. Inputs have setup and hold constraints against their clock, and outputs a
clock-to-output arc indexed by the load on the pin (1 to 600 fF). The table gives the range
over each group of ports as the view check takes it from each model alone at the SDC's output
loads (``reports/ports_*.txt``), counted from the clock edge at our pin with propagated clocks.
A negative setup figure means that data may arrive after the edge at our pin, since the
capturing registers see that edge later.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports and figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``west_*`` setup
     - -4.743 to -2.684
     - -2.944 to -1.717
     - -1.942 to -1.165
   * - ``west_*`` hold, largest
     - 4.848
     - 3.003
     - 1.978
   * - ``ahb_*`` inputs setup
     - -0.344 to 0.268
     - -0.245 to 0.125
     - -0.183 to 0.067
   * - ``ahb_*`` inputs hold, largest
     - 0.451
     - 0.307
     - 0.219
   * - ``east_*`` clock to output, at 10 fF
     - 6.793 to 8.468
     - 4.162 to 5.285
     - 2.704 to 3.538
   * - ``ahb_*`` outputs clock to output, at 20 fF
     - 2.278 to 3.413
     - 1.429 to 2.055
     - 0.938 to 1.275
   * - ``mbist_done``, ``mbist_fail`` clock to output, at 10 fF
     - 7.556 to 7.825
     - 4.579 to 4.735
     - 2.923 to 2.995
   * - ``scan_in[6:0]`` setup, and hold
     - -4.791 to -4.307, 4.902
     - -2.963 to -2.568, 3.023
     - -1.956 to -1.589, 1.995
   * - ``scan_out[6:0]`` clock to output, at 10 fF
     - 7.027 to 7.911
     - 4.292 to 4.799
     - 2.787 to 3.096
   * - ``scan_in[7]`` setup, and hold (``hclk``)
     - -0.583 to -0.535, 0.693
     - -0.408 to -0.385, 0.472
     - -0.290 to -0.273, 0.329
   * - ``scan_out[7]`` clock to output (``hclk``), at 10 fF
     - 2.636 to 2.722
     - 1.622 to 1.680
     - 1.058 to 1.083

As an example, take the west port at the slow corner with our ``clk`` pin reached 5.996 ns
before the channelizer's flops. The channelizer's data must then arrive at our pins within
8.695 - 5.996 + 2.684 - 0.26 = 5.12 ns after the edge at its own flops, against the
budget of 3.5 ns that our SDC assumes, and must hold for 4.848 - 5.996 + 0.05 = -1.10 ns,
which any path meets. In the same way the east outputs leave between 0.80 and 2.47 ns after
the edge at the demodulators' flops.

Every output except the constant ``east_rec_data[10:7]`` leaves a port register through
buffers alone, with a delay cell among them on 25 of the outputs, so each has a single path
and the model's single arc serves hold at chip level too. The model has no dependence on the input
slew, since its constraints were taken with an ideal transition at the pins, and we have not
measured what a real driver such as the SDC's ``sg13g2_buf_2`` on the west inputs would
change.

``rst_n``, ``hresetn`` and ``mbist_start`` belong to no clock. The block's SDC bounds each
to 8 ns from the pin to its synchronizer, with 2 ns outside, and drops its hold check. The
model cannot hold that bound, so it carries the clocked setup at the synchronizer instead
(-5.322 ns for ``rst_n``, -0.561 ns for ``hresetn`` and -5.234 to -5.174 ns for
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
then waits and is served normally, and every access while ``rst_n`` is low waits at most 16
cycles and gets ERROR. After ``hresetn`` rises, ``ahb_hreadyout`` goes high at the third ``hclk``
edge, and outside reset and the block's own data phases it is high. This holds only where
``ahb_hready`` equals ``ahb_hreadyout`` whenever no other slave's data phase is open (the
block is its multiplexor's default slave). With any other wiring the master must not address
the block while ``hresetn`` is low, or before ``ahb_hreadyout`` has risen after it. When ``rst_n`` falls, the east outputs fall to zero at once, not at a clock edge, so
the demodulators should be reset with the block or ignore that cycle. The chip's reset
controller can therefore release both resets together, and the host's first access then
waits for the ``clk`` domain on its own.

In scan shift and scan capture ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
and ``hresetn`` reach the flops directly and must be held high while shifting and capturing.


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
     - ``sdc/func_<corner>.sdc``
     - 0
     - 0
     - ``clk`` 8.695 ns, ``hclk`` 20 ns
   * - Scan shift
     - ``sdc/shift_<corner>.sdc``
     - 1
     - 1
     - both 50 ns
   * - Scan capture
     - ``sdc/capture_<corner>.sdc``
     - 1
     - 0
     - both 50 ns
   * - Memory BIST
     - ``sdc/mbist_<corner>.sdc``
     - 0
     - 0
     - ``clk`` 8.695 ns, ``hclk`` 20 ns

Each file holds the clocks, case analysis, drivers, loads, the port budgets of the interface
chapter and the exceptions of one mode, resolved at one corner. The scan modes keep the
functional ports' budgets. The port budgets count from the clock pin of one register, named
by ``-reference_pin``, whose clock arrival is nearest the clock's mean arrival at that corner.
The timer then counts a ``-max`` budget from that pin's late arrival and a ``-min`` budget from
its early arrival, as the sign-off command does. For example, a west input at the slow corner must
arrive within 3.5 ns after the late arrival of ``clk`` at that register. A single figure for
the mean arrival would be off by half the spread that the derates give, 0.31 ns at the slow
corner and 0.12 ns at the fast one for ``clk`` (``reports/budgets_func_*.txt``), which is why
the files name the pin and not a number. The register can differ between corners, and so can
the files. They read no other file, so the chip's timing tool needs only the block's netlist
and SPEF to time it flat.

``make views`` writes these files from the flow's own constraints in ``flow/sdc/``, one
OpenROAD session for each mode and corner with only that corner loaded, as the sign-off
command times them. The flow's constraints find the register through the sign-off command's
own Tcl file, and ``write_sdc`` then names it. The files also set 5% derates, which a chip
analysis with the block's own parasitics replaces by its own. The timing models were written
with the functional constraints alone (`Port timing`_).


Scan chains
-----------

Synthesis maps every flop to a scan flop, and the flow stitches eight chains by location
after global placement (``reports/scan_chains.txt``, from the placement that route_13 shares
with route_12). Within each clock, the registers behind a macro clock gate come first.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Ports
   * - 0 to 6
     - ``clk``
     - 2,320 (chain 3), 2,319 the others
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``hclk``
     - 109
     - ``scan_in[7]``, ``scan_out[7]``

A shift goes as follows:

1. Hold ``rst_n`` and ``hresetn`` high, stop both clocks and raise ``test_mode``. The clock
   gates then pass their clock and the reset synchronizers pass their pins.
2. Raise ``scan_en``.
3. Run ``clk`` and ``hclk`` at 20 MHz. The seven ``clk`` chains take 2,320 cycles to load
   or unload (116 us) and chain 7 takes 109 ``hclk`` cycles, and the chains shift
   together.
4. Stop the clocks before ``scan_en`` or ``test_mode`` changes, since neither is timed.

To capture, the tester lowers ``scan_en`` with the clocks stopped and ``test_mode`` still
high, pulses ``clk`` and ``hclk`` at 20 MHz, and raises ``scan_en`` again before the next
shift. The registers then take their functional inputs with the clock gates open and the
resets held high through the bypass. The capture mode's constraints time this at 50 ns, with
the port budgets of functional mode.

The tester drives ``scan_in`` and samples ``scan_out`` with 40% of the 50 ns period on
either side of the block. ``make check-scan`` shifts a pattern through every chain of the
final netlist, and on route_13 it passed on all eight chains with no wrong bit. Capture is
constrained but not simulated, and no test pattern set exists.


Memory BIST
-----------

Memory BIST tests all ten SRAMs in parallel with March C- through their BIST ports, followed
by two read passes of every ring over port B, at the functional clocks with ``test_mode``
low.

1. The host disables every carrier and waits until ``STATUS`` bits [16:0] read 0, so that
   all carriers are off, the estimator is idle and no record access is in flight.
2. The tester raises ``mbist_start``, which is taken through a two-flop synchronizer. Only a
   rising edge counts, and a rising edge during a run is ignored. A level held high over
   ``rst_n`` is not an edge, so after a reset the pin must be low at a ``clk`` edge before
   its rise starts a run.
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

The final database has 394 antenna diodes, and the flow's ``check_antennas`` found no
violation on it (``reports/final_summary.txt``). The sign-off command's antenna check found
no net that breaks an antenna rule (signoff_12).

Filler cells carry no Activ, and the blocked strip south of record bank 0 holds little but
filler cells. The fill step therefore adds Activ squares where no cell lies, 2.28% of the die
in 10,802 squares (``logs/fill.log``), so that Activ meets the kit's density rules over the
die (AFil.g) and in its 800 um windows (AFil.g2). The sign-off command's ``drc`` check ran the
kit's DRC deck with the density rules (862 rules) on the filled GDS in 5,464 s and found no
marker (signoff_12). The density deck gives these global densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 36.45%
     - 35% to 55%
   * - GatPoly
     - 20.63%
     - at least 15%
   * - Metal1, Metal2, Metal3
     - 44.62%, 36.70%, 37.50%
     - 35% to 60%
   * - Metal4, Metal5
     - 47.39%, 42.75%
     - 35% to 60%
   * - TopMetal1, TopMetal2
     - 40.03%, 41.25%
     - 25% to 70%

Activ is the layer closest to its minimum, 1.45 points above it, and Metal2 the next,
1.70 points above. The sign-off command's LVS passed 11 of 11 items on the filled GDS
(signoff_12, SRAMs as the kit's black boxes), comparing 296,798 instances, 120,581 nets and
243 ports.


View check
----------

``make check-views`` runs at the end of ``make views`` and uses the views as the chip team
would. Besides its own scripts it reads only the views folder, the kit's technology LEF and
the Liberty files of the kit's cells and SRAMs. It fails when a tool, a view or a figure is
missing.

* OpenROAD reads the abstract with the kit's technology LEF. The outline must be the frozen
  one, every port of the netlist must have one pin on its planned edge and layer, with each
  bus in bit order, the supply pins must be the sign-off command's taps, and Metal1 to Metal5
  must be obstructed over the outline.
* For each corner, OpenSTA times the flat netlist with that corner's SPEF and the functional
  SDC of that corner, without drivers, loads, derates and port budgets, as the model was
  written. Each input gets a zero input delay and each output a zero output delay against
  the clock edge at its pin, with no uncertainty. OpenSTA then reads the corner's timing model alone,
  instantiates it in a wrapper with the same loads and propagated clocks, and the setup and
  hold figure of every input and the clock-to-output of every output, for both edges, must
  agree with the flat figure within 5 ps.
* For each mode and corner, OpenSTA times the flat netlist with that corner's SPEF and the
  mode's SDC of that corner. Every port's latest and earliest arrival, every output's required
  time and the worst setup and hold slack from every input, for both edges, must agree within
  5 ps with the same figures that ``make views`` took from the flow's SDC on the database
  (``reports/budgets_<mode>_<corner>.txt``). A file that the SDC sources from outside the
  views folder fails the check, even where it exists on our machine.

The tolerance covers what can differ between the two when the model is right: the model's
linear interpolation between its load points and its rounding to 10 fs. Five picoseconds is a
tenth of the hold uncertainty, while a model of the wrong corner, or one written with the
SDC's port loads (which write_timing_model adds to each load of its tables), is well outside
it. ``tests/cases/views_bad/expected.txt`` shows the check failing on an abstract with
``west_valid`` moved to the south edge, on the slow model given as the fast one, on an SDC
that sources the sign-off command's file and on an SDC whose budgets count from the clock
edge at the port.

``make check-views`` passed all 29 of its items on route_13's views in 503 s, the abstract's
11 and six at each corner (the model's inputs and outputs and the four modes' SDC files). The
worst differences, against the tolerance of 5 ps, were these:

=======  ==========================  ===============================  =====================
Corner   Model inputs (99 ports)     Model outputs (138 ports)        SDC files (241 ports)
=======  ==========================  ===============================  =====================
Slow     0.01 ps (``rst_n``)         0.40 ps (``east_q[8]``)          0.00 ps
Typical  0.02 ps (``rst_n``)         0.35 ps (``east_rec_data[35]``)  0.00 ps
Fast     0.01 ps (``ahb_haddr[2]``)  0.36 ps (``east_carrier[1]``)    0.00 ps
=======  ==========================  ===============================  =====================

The flat block's earliest clock-to-output lies at most 0.1 ps below the model's arc at the
slow corner (``scan_out[4]``) and not below it at the other two.


Open items
----------

The database of these views carries RTL 5497edc and is not signed off. Of the 34 checks of
signoff_12, 29 passed, one failed and one is open, and three had nothing to judge (frozen,
levels and record). These items remain:

* ``goals`` failed on power. The sign-off command's own power figure at full load is
  50.61 mW, against the goal of at most 50.4 mW in ``signoff/sukkur_bde.toml``.
* ``size`` is open. The block has 85,179 logic cells, buffers and ties aside, against at most
  48,000.
* The rtl check passed 7 of 7 items, but 1 of its 53,207 compare points
  (``u_est.u_fft.u_peak.even_bin[0]``) rests on 20,000 random cycles and not on a proof.

These come from the views themselves:

* The timing models do not hold the 8 ns bound of ``rst_n``, ``hresetn`` and
  ``mbist_start``, do not depend on input slew, and are meant for propagated clocks.
* Scan capture is constrained but not simulated.
