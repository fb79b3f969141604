Hand-off views and their check on eco_5
=======================================

``make views THREADS=3`` on the final database of eco_5 (flow of commit 3806cf0), after
``make check-power`` had recorded the activity on the same database, in a build folder of
our own. The three corners' sessions took 361 s, the power and IR reports 491 s and the new
view check 345 s, 20 minutes in all. A second run with the final scripts took 26 minutes on
a busier machine and wrote the same abstract and timing models, byte for byte.

The first try of the view check compared the slow timing model, as ``views.tcl`` wrote it
then, with the flat netlist, SPEF and SDC at the same corner. Every input agreed within
0.01 ps, but every output's clock-to-output came out high::

   FAIL  slow_1p08V_125C/scan_out[0] latest_rise: model 5.998 ns, flat 5.974 ns, 24.0 ps apart
   INFO  slow_1p08V_125C/outputs: 138 ports, worst 62.44 ps apart (ahb_hrdata[29] latest_rise)

The gap followed the SDC's port load, about 24 ps on the 10 fF outputs and 62 ps on the
20 fF AHB outputs. The model's value at its first load point (1 fF) was the flat block's
value at the SDC's load plus 1 fF, so ``write_timing_model`` had added the SDC's
``set_load`` to every load of its tables. ``views.tcl`` now skips ``set_load`` as it already
skipped ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - slow model against the flat block
     - inputs, worst
     - outputs, worst
   * - with the SDC's loads
     - 0.01 ps
     - 62.44 ps (``ahb_hrdata[29]``)
   * - without them
     - 0.01 ps
     - 0.47 ps (``east_rec_data[21]``)

The whole check then passed at all three corners, with the outputs within 0.54 ps at worst
(fast corner), and it fails as expected on the two faulty inputs of
``tests/cases/views_bad``. The first try also showed that OpenSTA takes the models' clock
tree arcs off every figure when the clocks are ideal, so the check and the integration notes
time the models with propagated clocks.

The power and IR reports at full load read 61.109 mW in the cells and 6.099 mW in the SRAMs,
a worst drop of 0.604% on VDD and 0.612% on VSS, and 62.23 mA through each rail's six taps,
of which each centre tap carries 16.45 to 16.99 mA. Not run here: the sign-off command, and
any chip-level use of the views.
