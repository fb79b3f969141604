Supply taps that a chip strap can reach
=======================================

The view check of views_1 on eco_5 showed that the supply taps could not take the chip's
straps. Each tap was a 15 um square on its TopMetal2 edge strap, VDD and VSS at the same x,
and on each edge the inner rail's squares (VSS on the north edge, VDD on the south) sat behind
the outer rail's strap on the same layer, which is the kit's top metal. The outer rail's
squares ended 2 um (south) or 17 um (north) inside the die edge, under the abstract's
obstruction. No chip strap could reach an inner tap, and the two rails' straps would have met
at every tap.

The power-grid stage now staggers the rails and gives every tap a pin to the die edge:

.. list-table::
   :header-rows: 1

   * - item
     - RTL freeze to eco_5
     - now
   * - VDD taps (x, um)
     - 551.88, 1,655.64, 2,759.40
     - the same
   * - VSS taps (x, um)
     - 551.88, 1,655.64, 2,759.40
     - 511.88, 1,615.64, 2,719.40
   * - tap pin
     - 15 um square on the strap
     - 15 um wide, from the strap's centre line to the die edge
   * - outer strap
     - whole
     - a 25 um gap at each inner tap, its TopVia2 cuts there removed

Run by hand in a build folder of its own, from the floorplan database of the current flow
run (RTL of commit 562c8f4): the power-grid stage, global placement and placement,
``signoff run --early`` on the placed database (exceptions, constrained and sdc pass), the
grid check, and the abstract check of ``scripts/check_views_lef.tcl`` on an abstract
written from it. The grid check of the stage reports every shape of both nets connected
(PSM-0040). The TopMetal2 shapes at the west taps::

   VSS TM2  44.08    2.06  539.38   17.06    south outer strap, west segment
   VSS TM2 564.38    2.06 1643.14   17.06    south outer strap, next segment
   VDD TM2 544.38    0.00  559.38   29.56    VDD pin through the gap
   VSS TM2 504.38    0.00  519.38    9.56    VSS pin to the south edge
   VDD TM2  52.08 1623.58  499.38 1638.58    north outer strap, west segment
   VSS TM2 504.38 1611.08  519.38 1655.64    VSS pin through the gap

The abstract check now holds each of the sign-off command's power sources to a pin of its rail
that reaches the die edge. On the new abstract::

   PASS  supply/VDD: 6 pins in the abstract, 6 of 6 taps in signoff/sukkur_bde.toml on a pin that reaches the die edge
   PASS  supply/VSS: 6 pins in the abstract, 6 of 6 taps in signoff/sukkur_bde.toml on a pin that reaches the die edge

The sign-off command's grid check (``--only grid`` on the placed database of each grid, since
it cuts off every cell on the unlegalised global placement) passes on both::

   new taps, 5_place:  PASS  grid         7 of 7 items passed, 104 s
   old taps, 5_place:  PASS  grid         7 of 7 items passed, 100 s

On eco_5's abstract with its own power sources, the abstract check fails as it should::

   FAIL  supply/VDD: 6 pins in the abstract, 0 of 6 taps in build/old_taps.toml on a pin that reaches the die edge
   FAIL  supply/VSS: 6 pins in the abstract, 0 of 6 taps in build/old_taps.toml on a pin that reaches the die edge

Not run with the new taps: routing, the GDS and its fill, DRC (the gap keeps the kit's
TopMetal2 spacing by 5 um, as the two edge straps already do), LVS and the static drop. The
flow run that was in progress when this changed (from commit 897c52f) still has the old taps,
so its figures are not those of this grid.
