# Global route stage: routing, repair from the routed wires, antennas
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage $build/6_cts.odb

# Capacity held back from the router on each layer
# Metal2 carries most pin access, so it keeps the most room. Reductions of 0.65, 0.5 and 0.15
# left 411 overflows at the mouths of the record-bank channel and around rings 3 and 7 after
# 50 iterations, while these converged without overflow.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Routing, which fails on any overflow
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

# Timing from the routed wires, before repair
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack_before_repair.txt

# Repair at both corners, then the whole design routed again
# The incremental route of the repaired nets ran for over 15 minutes in its congestion passes,
# so the whole design is routed afresh.
set hold_margin 0.03
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_design -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilisation
repair_timing -setup -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion_repair.rpt -verbose

# Repair from the new routes, and the whole design routed a third time
# The fresh route also changes the wires of the gated clock nets, whose delays then moved enough
# to leave hold at -0.5 ns, so setup and hold are repaired once more. The incremental router
# stopped this repair on route_16 with an edge usage of 65535 (GRT-0229, a wrapped count), so the
# design is routed afresh after it as well.
estimate_parasitics -global_routing
repair_timing -setup -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
# Scan shift, as in the tree stage: the reset bypass's bound and the chains' hold
set_case_analysis 1 [get_ports $test_control_ports]
repair_timing -setup -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
set_case_analysis 0 [get_ports $test_control_ports]
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion_final.rpt -verbose

# Antennas
# Diodes go in now, so that the detailed router routes them with the rest.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose -report_file_name $reports/grt_place_check.rpt
check_antennas -report_file $reports/grt_antennas.txt
save_stage 7_grt

# Reports
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
