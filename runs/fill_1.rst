Metal fill of the final GDS with fill.py
=======================================

The final GDS had no metal fill, so `density_1 <density_1.rst>`_ failed with every metal below
its global minimum and most 800 um windows below 25%. ``flow/scripts/fill.py`` now adds fill on
the kit's filler datatype (22) of Metal1 to Metal5, TopMetal1 and TopMetal2, and writes
``final_filled.gds`` beside ``final.gds``. It is not yet a stage of the Makefile. We ran it on a
copy of the final GDS of eco_4 (GDS stamp ``gds.a8c22e52b25e6533``, the layout of density_1)::

   BUILD_DIR=<build folder>/sukkur_bde klayout -zz -r flow/scripts/fill.py

The fill rules come from the SG13G2 Layout Rules, sections 5.18, 5.23 and 5.26. On Metal1 to
Metal5 the fill keeps 0.42 um from drawn metal and pins, and is placed in three passes: 4.8 um
squares at 1.2 um spacing, then 4.8 x 1.0 um bars along the layer's routing direction at 0.5 um,
then 1.0 um squares at 0.5 um. The bars and the small squares fill the routing channels, where
the free space comes as long strips between wires. On the TopMetals the fill keeps 3.0 um from
drawn metal and uses 9.0 um squares, then 5.0 um squares, both at 3.2 um spacing. No fill goes
inside an SRAM outline on any layer, because section 8.3 of the layout rules (SRAM layer) gives
no rules yet. Fill also stays clear of the die edge by its keep-out, so that a neighbour's metal
at the shared edge keeps its spacing.

A first version placed 4.8 um and 1.0 um squares on one grid for the whole die, with 0.5 um
from drawn metal. By a rough count of our own it left Metal2 at 32.9% and its thinnest window
at 19.9%, because a fixed grid rarely lines up with a free strip only a little wider than a
square. The script now lets each free polygon set its own grid origin, which is why the bars and
the 0.42 um keep-out came in.

The free area is computed in 240 um tiles (480 um for the TopMetals) with three threads, each
tile's free area half a fill space inside the tile. The fill passes run on one thread. Where two
free polygons nearly touch, their fill can end up closer than the filler space, so the script
looks for such pairs and removes both shapes (4 on Metal1, 166 on Metal2, 251 on Metal3, 51 on
Metal4, 6 on Metal5, none on the TopMetals). The run took 945 s (16 min) and wrote a 127 MB
GDS (108 MB before). A second run of the committed script, with two threads, gave the same
counts and a file of the same size in 981 s. The script prints each layer's fill::

   Metal1: free 27.8% of the die, fill 18.6% in 3763 fill_metal1_large, 171696 fill_metal1_bar, 107570 fill_metal1_small, 4 removed for spacing, 112 s
   Metal2: free 43.1% of the die, fill 20.0% in 25281 fill_metal2_large, 69283 fill_metal2_bar, 180346 fill_metal2_small, 166 removed for spacing, 304 s
   Metal3: free 39.4% of the die, fill 19.6% in 24505 fill_metal3_large, 82198 fill_metal3_bar, 114958 fill_metal3_small, 251 removed for spacing, 378 s
   Metal4: free 60.5% of the die, fill 34.3% in 53202 fill_metal4_large, 106979 fill_metal4_bar, 141349 fill_metal4_small, 51 removed for spacing, 103 s
   Metal5: free 63.6% of the die, fill 37.1% in 63351 fill_metal5_large, 100106 fill_metal5_bar, 92682 fill_metal5_small, 6 removed for spacing, 27 s
   TopMetal1: free 54.1% of the die, fill 29.1% in 17818 fill_topmetal1_large, 6040 fill_topmetal1_small, 0 removed for spacing, 5 s
   TopMetal2: free 70.5% of the die, fill 37.7% in 25320 fill_topmetal2_large, 600 fill_topmetal2_small, 0 removed for spacing, 4 s

Density
-------

``make check-density`` on the filled GDS passed::

   make check-density DENSITY_GDS=build/sukkur_bde/final_filled.gds DENSITY_THREADS=2
   density deck 1376 s, exit status 0
   No density markers
   DENSITY CHECK PASSED

It ran with two threads, so that a DRC run on one thread beside it kept us at three. The global
densities over the layout extent (5,482,288 um2), before (density_1) and after:

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
     - bounds
   * - Activ
     - 35.08%
     - 35.08%
     - 35% to 55%
   * - GatPoly
     - 23.37%
     - 23.37%
     - at least 15%
   * - Metal1
     - 27.59%
     - 46.17%
     - 35% to 60%
   * - Metal2
     - 17.18%
     - 37.16%
     - 35% to 60%
   * - Metal3
     - 20.54%
     - 40.13%
     - 35% to 60%
   * - Metal4
     - 15.09%
     - 49.40%
     - 35% to 60%
   * - Metal5
     - 7.80%
     - 44.88%
     - 35% to 60%
   * - TopMetal1
     - 10.95%
     - 40.03%
     - 25% to 70%
   * - TopMetal2
     - 3.55%
     - 41.23%
     - 25% to 70%

The 123 markers of density_1 are gone, and no window is above the 75% maximum. The deck reports
no figure for a window that passes. A rough count of our own on 40 um cells put the thinnest
Metal2 window near 25.8% (1,200 to 2,000 um by 400 to 1,200 um), so Metal2 has the least
margin. Activ and GatPoly were not filled, since both meet their rules without fill.

DRC of the fill
---------------

We ran the tables of the kit's main deck that read the filler layers, in one KLayout process
on one thread::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/sukkur_bde/final_filled.gds --topcell=sukkur_bde --run_dir=build/chk/fill_drc \
       --table=metalnfiller --table=topmetal1filler --table=topmetal2filler --table=offgrid \
       --table=angle --mp=1 --density_thr=1

These are M1Fil.c to M5Fil.c (0.42 um to drawn metal), M1Fil.a2 to M5Fil.a2 (at most 5 um
wide), TM1Fil.c and TM2Fil.c (3 um to drawn metal), TM1Fil.a1 and TM2Fil.a1 (at most 10 um
wide), the 5 nm grid check of every polygon layer, and the angle checks. The run took 4,454 s
(74 min) and ended with::

   Violated rules are : {'metal1_pin_Offgrid'}

Every filler rule is clean. The 2,048 metal1_pin_Offgrid markers are not from the fill. The
same check, run alone on the unfilled ``final.gds``, gives the same 2,048 markers, and the
off-grid Metal1 pin shapes are inside the kit's SRAM layouts (for example in
RM_IHPSG13_1P_BLDRV and RSC_IHPSG13_CBUFX8). Sign-off's DRC takes the SRAMs as the kit's
black boxes, so it does not see them.

The rules of the extra deck that concern fill (MFil.a1 at least 1 um wide, MFil.b 0.42 um
apart, MFil.d 1 um to TRANS, and TM1Fil.a, TM1Fil.b, TM1Fil.d and their TopMetal2 versions)
are not in a table of their own, and the extra deck runs only as a whole. We ran these 21
checks in a short KLayout DRC script of our own, outside the repository, on one thread in
85 s. It found no marker.

Not run
-------

The kit's whole main deck and its extra-rules deck were not run on the filled GDS, nor the
antenna deck or LVS. The drawn-metal tables (metal1, metaln, topmetal1, topmetal2) were not run
either, since the fill leaves drawn shapes as they were. The fill is on the filler datatype and never touches drawn metal, so it
adds only floating shapes to the extracted layout, but that was not shown by an LVS run. The
timing effect of the fill was not measured either: the sign-off extraction reads the routed
database, which has no fill, and the Metal2 and Metal3 fill comes within 0.42 um of signal
wires.

The flow now runs the script as its own stage after the GDS: ``gds.py`` writes
``final_unfilled.gds`` and ``fill.py`` writes ``final.gds`` from it, which sign-off, the
density check and the hand-off views read. No flow run has gone through that stage yet, and
LVS and the kit's full decks have not run on a filled layout.
