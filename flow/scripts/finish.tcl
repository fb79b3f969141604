# Final stage: routed database, DEF, netlist, parasitics and reports
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage $build/8_setup2.odb
set block [ord::get_db_block]

# Every cell on its supplies, and no unrouted net
global_connect
check_placement -verbose -report_file_name $reports/final_place_check.rpt
if {![design_is_routed]} {
  error "8_setup.odb has unrouted nets"
}
save_stage 9_final
write_db $build/final.odb

# Views for streaming and for sign-off
write_def $build/9_final.def
write_verilog $build/9_final.v
set lef_list [open $build/9_final.lefs w]
puts $lef_list [list $tech_lef $cell_lef {*}[lmap master $macro_masters {macro_view $master lef}]]
close $lef_list

# Extracted timing
# The database and DEF are written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef
report_corner_slack $reports/final_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt

# Summary
set cells 0
set fill 0
set diodes 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
}
# Core outline from the placement rows (the rows span the core)
set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set x0 [expr {min($x0, [microns [$row_box xMin]])}]
  set y0 [expr {min($y0, [microns [$row_box yMin]])}]
  set x1 [expr {max($x1, [microns [$row_box xMax]])}]
  set y1 [expr {max($y1, [microns [$row_box yMax]])}]
}
set summary [open $reports/final_summary.txt w]
puts $summary "cells $cells"
puts $summary "antenna_diodes $diodes"
puts $summary "fill_cells $fill"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilisation_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
puts $summary "antenna_violations [check_antennas -report_file $reports/final_antennas.txt]"
set drc_markers 0
set drc_report [open $reports/fast_drc.rpt]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_markers
  }
}
close $drc_report
puts $summary "router_violations $drc_markers"
close $summary
