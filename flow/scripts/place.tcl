# Placement stage: repair after global placement, then detailed placement
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
open_stage $build/4_gplace.odb

# Repair from placed wires
# repair_design leaves constant nets alone, so the SDC's case analysis on the test controls is lifted
# while it buffers their nets (scan_en alone reaches every flop), and the SDC is read again after.
# The wire length limit rebuffers the BIST controls, which run from one register to all eight rings
# and otherwise break the SRAM pins' 0.6 ns slew limit.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_control_ports]

# A buffer at every port that switches, as sign-off's electrical check wants: ports meet no logic
# directly. The clock ports are left to the tree. Case analysis is lifted here, so the test
# controls get theirs too.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_design -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilisation
read_sdc $::env(SDC_FILE)
repair_timing -setup -max_utilization $repair_max_utilisation

# Slew is repaired once more, since timing repair leaves a few long BIST nets over the limit
repair_design -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilisation

# Legal rows
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/place_check.rpt

# Reports at the slow corner
estimate_parasitics -placement
report_clock_slack $reports/place_clock_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# Utilisation as sign-off counts it: cells and macros over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
}
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set summary [open $reports/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilisation_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
close $summary

save_stage 5_place

# DEF and its LEFs for the picture
write_def $build/5_place.def
set lef_list [open $build/5_place.lefs w]
puts $lef_list [list $tech_lef $cell_lef {*}[lmap master $macro_masters {macro_view $master lef}]]
close $lef_list
