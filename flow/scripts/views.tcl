# Hand-off views of the routed block at one corner
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set views $::env(VIEWS_DIR)
set role $::env(VIEWS_CORNER)
set corner [dict get $corner_names $role]
set timing_corners [list $role]
set_thread_count $threads
read_libraries
read_db $::env(VIEWS_DB)

# Abstract and netlists
# They are the same at every corner, so only the slow corner's session writes them.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
}

# Parasitics
# The kit's rules are nominal. Capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, the spread of the kit's other rule sets, which sign-off applies too.
set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $role]
set spef $views/${design}_$corner.spef
if {![design_is_routed]} {
  error "$::env(VIEWS_DB) has unrouted nets"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $spef

# Functional constraints
# write_timing_model counts a clock port's driving cell into every arc, so set_driving_cell is
# skipped. The derates are taken off because the integrator adds its own on-chip variation.
# The SPEF is read again after the SDC, as sign-off does, since the SDC's arrival queries keep
# wire models that a later load would not reach.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
unset_timing_derate
read_spef $spef

# Timing model
report_checks -path_delay min_max -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
