Density of the final GDS, first run of check-density
====================================================

The sign-off command's DRC leaves out the kit's density rules, so ``make check-density`` runs
the kit's density deck alone (``run_drc.py --density_only``) on the block's GDS and fails on
any marker. We ran it once on the final GDS of the flow run whose GDS stamp is
``gds.a8c22e52b25e6533`` (after both ECO rounds), reading the GDS by path, with three threads
on a machine shared with other runs::

   make check-density DENSITY_GDS=<build folder>/sukkur_bde/final.gds

The deck took 1,876 s (31 min) and up to 1.5 GB of memory. The longest rules were the window
rules of Metal1 to Metal3, with 12 minutes for M2Fil.h alone. It ended with::

   DENSITY CHECK FAILED: 123 markers in 12 rules

The deck measures over the layout extent (3,311.28 x 1,655.64 um, 5,482,288 um2), because the
GDS has no prBoundary shape on 189/0. Its log gives each layer's global density:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - bounds
   * - Activ
     - 35.08%
     - 35% to 55%
   * - GatPoly
     - 23.37%
     - at least 15%
   * - Metal1
     - 27.59%
     - 35% to 60%
   * - Metal2
     - 17.18%
     - 35% to 60%
   * - Metal3
     - 20.54%
     - 35% to 60%
   * - Metal4
     - 15.09%
     - 35% to 60%
   * - Metal5
     - 7.80%
     - 35% to 60%
   * - TopMetal1
     - 10.95%
     - 25% to 70%
   * - TopMetal2
     - 3.55%
     - 25% to 70%
   * - LBE
     - 0.00%
     - at most 20%

The markers by rule, with the worst window of each window rule (800 x 800 um windows at a
400 um step, 32 windows on this layout):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - worst density
     - bound
   * - M1.j, M2.j, M3.j, M4.j, M5.j
     - 1 each
     - the global figures above
     - at least 35%
   * - TM1.c, TM2.c
     - 1 each
     - the global figures above
     - at least 25%
   * - M1Fil.h
     - 4
     - 16.58%
     - at least 25%
   * - M2Fil.h
     - 32
     - 4.06%
     - at least 25%
   * - M3Fil.h
     - 19
     - 4.20%
     - at least 25%
   * - M4Fil.h
     - 29
     - 1.22%
     - at least 25%
   * - M5Fil.h
     - 32
     - 1.34%
     - at least 25%

No maximum rule and no slit rule has a marker. The cause is that the flow places filler cells
but no metal fill, so each metal holds only its wires and the power grid. Activ meets its
minimum by 0.08 points from the cells' own diffusion. The thinnest windows are in the
north-west corner (0 to 800 um by 856 to 1,656 um), with Metal1 at 16.6% and Metal2 at 4.1%.
M2Fil.h and M5Fil.h fail in every window.

No metal fill has been tried yet, and the check is not yet part of ``make own-checks``. The
faulty input ``tests/cases/density_bad`` fails as its ``expected.txt`` gives (27 markers in
15 rules, in 5 s).
