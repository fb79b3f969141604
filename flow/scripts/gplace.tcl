# Global placement stage, with the scan chains stitched by location
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
open_stage $build/3_pdn.odb

set options [list -density $place_density -skip_io]
if {$timing_driven_placement} {
  lappend options -timing_driven
}
global_placement {*}$options

stitch_scan_chains $scan_chains $scan_band $reports/scan_chains.txt
global_connect

save_stage 4_gplace
