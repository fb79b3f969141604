# Hand-off power and IR reports for full, two-carrier and idle load, at the slow corner
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set views $::env(VIEWS_DIR)
set reports $views/power
set spef $views/${design}_[dict get $corner_names slow].spef
if {[info exists ::env(POWER_REPORTS_SPEF)]} {
  set spef $::env(POWER_REPORTS_SPEF)
}
set taps $::env(BUILD_DIR)/taps.txt
set loads [list full $::env(POWER_FULL) two_carriers $::env(POWER_TWO) idle $::env(POWER_IDLE)]
set supply 1.08

foreach path [list $::env(VIEWS_DB) $spef $taps {*}[dict values $loads]] {
  if {![file exists $path]} {
    error "power reports: $path does not exist"
  }
}
file mkdir $reports
set_thread_count $threads
read_libraries
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/sdc/func.sdc
apply_timing_settings
read_spef $spef

# Sources at the six taps of each rail, each a square of the edge strap's width
foreach net_name {VDD VSS} {
  set vsrc [open $reports/$net_name.vsrc w]
  set count 0
  set tap_list [open $taps]
  while {[gets $tap_list line] >= 0} {
    lassign $line tap_net layer x y
    if {$tap_net ne $net_name} {
      continue
    }
    puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" $x $y $edge_strap_width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    incr count
  }
  close $tap_list
  close $vsrc
  if {$count != 6} {
    error "power reports: $taps lists $count taps of $net_name, not 6"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Power and drop for each load's activity
set summary [open $reports/summary.txt w]
puts $summary [format "%-13s %-22s %10s %10s %10s %10s %10s" load activity cells_mW macros_mW total_mW VDD_drop_% VSS_drop_%]
foreach {load activity} $loads {
  read_saif -scope power_activity/bench/dut $activity
  report_activity_annotation > $reports/${load}_annotation.rpt
  report_power -digits 4 > $reports/${load}_power.rpt
  lassign [sta::design_power [sta::cmd_scene]] \
    - - - total - - - - - - - - - - - - - - - macro - - - pad
  set drops {}
  foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc \
      -voltage_file $reports/${load}_${net_name}_voltage.csv -error_file $reports/${load}_${net_name}_errors.rpt
    set worst 0.0
    set csv [open $reports/${load}_${net_name}_voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} {
        set worst $drop
      }
    }
    close $csv
    lappend drops [expr {100.0 * $worst / $supply}]
  }
  puts $summary [format "%-13s %-22s %10.3f %10.3f %10.3f %10.3f %10.3f" $load [file tail $activity] \
    [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}] [expr {1e3 * $total}] {*}$drops]
}
close $summary
puts [exec cat $reports/summary.txt]
