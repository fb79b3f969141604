# Detailed route stage, with the fill cells placed first
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set ::clock_tree_built 1
open_stage $build/7_grt.odb
set_thread_count $::env(ROUTE_THREADS)
if {![grt::have_routes]} {
  error "7_grt.odb holds no global route"
}

unset_dont_use sg13g2_antennanp

# Fill cells without decap, since decap cells break M1.b. They go in before routing because the
# router then keeps clear of them.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/route_place_check.rpt

# The iteration limit stops a run that does not converge; the log shows the violations of each
# iteration.
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Antennas that the routed wires still break
# Each round takes the fill out, adds diodes, fills again and routes the changed nets.
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $reports/route_antennas.txt
save_stage 8_route
