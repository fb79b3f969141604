Hand-off power and IR reports, trial on the detailed route of 26bc9c3
=======================================================================

The hand-off asks for power and IR reports at full, two-carrier and idle load, and the
sign-off command's ``power`` and ``ir`` checks cover only the full-load workload. ``make views``
now ends with ``flow/scripts/power_reports.tcl``, which reads the final database, the slow
corner's SPEF of the views and the three activity files that ``make check-power`` leaves, and
for each load writes ``report_power`` and a static drop analysis of VDD and VSS
(``analyze_power_grid``) with the six taps of each rail as sources, each a square of the edge
strap's width (15 um), at 1.08 V.

We tried it on the detailed route of route_3 (``8_route.odb``), with the sign-off command's
slow extraction and the activity of power_route_1 (``POWER_REPORTS_SPEF`` set by hand), two
threads, 8 minutes. The summary it wrote::

   load          activity                 cells_mW  macros_mW   total_mW VDD_drop_% VSS_drop_%
   full          workload.saif              61.031      6.099     67.130      0.604      0.617
   two_carriers  two_carriers.saif          22.500      0.734     23.234      0.309      0.342
   idle          idle.saif                   3.274      0.018      3.292      0.296      0.208

The worst drop at full load sits near the die's centre (1,744, 911 um), the point farthest from
the taps on both edges. At idle and with two carriers the worst instances are the west port's
input buffers (11, 737 um), which still switch with the channelizer's stream. They are placed
west of the first TopMetal1 strap, so their current runs along the Metal1 rails, which keeps
their drop near 3 mV while the design's average drop is 0.13 mV.

These drops are at each load's own power, not at the 1.25 times full load that the
specification's IR limit uses. That limit is judged by the sign-off command's ``ir`` check. The
reports have not yet been written from a final database.
