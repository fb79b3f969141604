Flow run route_6: the fixed RTL (81db7d1) stops in global route
================================================================

``make final`` in a checkout of commit 25d561b (RTL 81db7d1, the flow files of route_5), in an
empty build folder, started at 11:25. It stopped in the global-route stage with the router's
error:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: grt.tcl, 36 GRT-0232

Stage times (s): synthesis 149, floorplan 14, power grid 7, global placement 97, placement
313, clock tree 1,170.

Figures from the stage reports:

.. list-table::
   :header-rows: 1

   * - figure
     - route_6 (81db7d1)
   * - starting utilization at the floorplan (fixed outline of the freeze)
     - 55.87% (route_5, 562c8f4: 53.04%)
   * - slow-corner clk setup / hold after the tree (placement parasitics)
     - -0.072 ns (4 endpoints) / +0.025 ns
   * - first global route
     - no overflow; Metal2 44.81%, Metal3 41.52% used; 7,894,778 um
   * - slow-corner clk setup / hold from the first route, before repair
     - -6.109 ns (728 endpoints) / -1.795 ns (556 endpoints)
   * - fast-corner clk hold from the first route
     - -1.251 ns (692 endpoints)

The repair after the first route started from setup -1.600 ns at
``u_est.u_cordic.y[8]_reg/D`` (after repair_design's 263 buffers) and reached 0 on the
worst endpoint; hold repair started from -1.795 ns at the scan input
``u_est.late_re[7]_reg/SCD`` with 857 endpoints short. The whole design routed again after
those repairs failed with GRT-0232.

Diagnosis so far: route_5 read +0.009 ns setup and met hold at the same point, and the tree
stage of route_6 reads -0.072 ns and +0.025 ns, so the -6.1 ns and -1.8 ns come with the
routed wires of the new netlist, not with its logic depth. The size of the swing, and a hold
miss on a scan input of the same size as setup's loss, point at clock wires (a clock net
routed long, so one branch arrives late), but this was not confirmed: a probe that routes the
tree's database again and reports the paths with their clock arrivals stopped on an error of
its own script (STA-0134) and was not run again before the session ended. The hold repair's
delay cells (857 endpoints) are the likely source of the congestion in the second route.

Not done: the worst paths with their clock arrivals at the first route, the congestion map of
the second route, and any change. The next run starts from the tree stage's database.

The cause was found afterwards on the same tree database, and route_7 records it with the fix:
the placer had split the estimator's CORDIC across the two record banks, whose nets the global
router took round the banks' east end.
