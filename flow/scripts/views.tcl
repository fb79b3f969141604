# Hand-off views of the routed block at one corner
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set views $::env(VIEWS_DIR)
set role $::env(VIEWS_CORNER)
set corner [dict get $corner_names $role]
set timing_corners [list $role]
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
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
# write_timing_model counts a clock port's driving cell into every arc, and adds the SDC's port
# load to every load of its output tables, so set_driving_cell and set_load are skipped. The
# derates are taken off because the integrator adds its own on-chip variation. The SPEF is read
# again after the SDC, as sign-off does, since the SDC's arrival queries keep wire models that a
# later load would not reach.
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
unset_timing_derate
read_spef $spef

# Clock arrival at the registers and at the macro clock pins, without derates
proc rising_arrivals {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  return $times
}

# all_registers also returns the SRAMs' clock pins, so the flip-flop lists leave them out
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend macro_clock_pins [get_pins [$inst getName]/$name]
      }
    }
  }
}
file mkdir $views/reports
set report [open $views/reports/clocks_$corner.txt w]
puts $report [format "%-6s %-9s %6s %8s %8s %8s %9s" clock sinks pins min_ns mean_ns max_ns spread_ns]
foreach {clock sinks pins} [list \
  clk registers [flop_clock_pins clk] \
  clk macros $macro_clock_pins \
  hclk registers [flop_clock_pins hclk]] {
  set times [rising_arrivals $pins]
  if {![llength $times]} {
    error "no arrival at the $clock $sinks"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-6s %-9s %6d %8.3f %8.3f %8.3f %9.3f" $clock $sinks [llength $times] \
    $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
close $report
puts [exec cat $views/reports/clocks_$corner.txt]

# Timing model
report_checks -path_delay min_max -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
