# Setup stage: sizing for the setup misses that the slow corner, timed alone on the sign-off
# command's extraction, still shows after the fast-corner hold stage
#
# On route_14 the closing stage read +0.049 ns of setup on its own view, three corners in one
# session, and the slow corner alone on the extraction of its result read -0.153 ns on 11
# endpoints. This stage runs in two sessions of one corner each, on the extraction of 8_close,
# with placement estimates for the nets of the fast-corner hold stage's delay cells:
#   SETUP_STEP=fix    slow corner alone: sizing only, in the three settings of the test
#                     controls; the changed nets routed again; 8_setup.odb
#   SETUP_STEP=check  fast corner alone: hold on 8_setup.odb, which fails the stage below 0
# The sign-off command's slack check on the final database is the judge of the result.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set step $::env(SETUP_STEP)
set ::clock_tree_built 1

proc open_one_corner {role odb} {
  global timing_corners corner_names build
  set timing_corners [list $role]
  open_stage $build/$odb.odb
  set spef $build/fast_parasitics/parasitics/[dict get $corner_names $role].spef
  if {![file exists $spef]} {
    error "setup_size: no parasitics for the $role corner ($spef)"
  }
  estimate_parasitics -placement
  read_spef $spef
  read_sdc $::env(SDC_FILE)
}

if {$step eq "check"} {
  open_one_corner fast 8_setup
  report_corner_slack $reports/setup_fast_after.txt
  set worst [find_timing_paths -path_delay min -group_path_count 1]
  if {$worst ne "" && [get_property [lindex $worst 0] slack] < 0} {
    error "setup_size: fast-corner hold [get_property [lindex $worst 0] slack] ns after sizing"
  }
  exit
}
if {$step ne "fix"} {
  error "setup_size: unknown step $step"
}

open_one_corner slow 8_fast
set_thread_count $::env(ROUTE_THREADS)
report_corner_slack $reports/setup_slack_before.txt
set routed [routed_cells]
set routed_pins [routed_nets]

# Repair stops on parasitics read before the fillers went (EST-0104), so they are read again.
# Without a global route in the session the first resize crashed in the global router's
# callback (GlobalRouter::addDirtyNet from dbInst::swapMaster), so the design is routed
# globally first; timing stays on placement estimates and the extraction.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50
estimate_parasitics -placement
read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef

# Sizing only
# No buffers, buffer removal, pin swaps or clones, so every net keeps its pins and its extracted
# wire (buffer removal also crashed here, in its slew estimate). The margin covers the closing
# stage's 0.2 ns between its own view and this one.
foreach setting {{0 0} {1 1} {1 0}} {
  foreach port $test_control_ports value $setting {
    set_case_analysis $value [get_ports $port]
  }
  repair_timing -setup -setup_margin 0.08 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -max_utilization $repair_max_utilisation
}
foreach port $test_control_ports {
  set_case_analysis 0 [get_ports $port]
}
report_corner_slack $reports/setup_slack_after.txt

reroute_changes $routed $routed_pins setup $reports
save_stage 8_setup
