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
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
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
set worst_places {}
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
    set currents {}
    if {$load eq "full"} {
      set currents [list -enable_em -em_outfile $reports/${load}_${net_name}_currents.csv]
    }
    analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc {*}$currents \
      -voltage_file $reports/${load}_${net_name}_voltage.csv -error_file $reports/${load}_${net_name}_errors.rpt
    set worst 0.0
    set csv [open $reports/${load}_${net_name}_voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
      lassign [split $line ,] instance - - x y voltage
      set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} {
        set worst $drop
        dict set worst_places $load $net_name [list $instance $x $y]
      }
    }
    close $csv
    lappend drops [expr {100.0 * $worst / $supply}]
  }
  if {$load eq "full"} {
    set full_drops $drops
    set full_current [expr {$total / $supply}]
  }
  puts $summary [format "%-13s %-22s %10.3f %10.3f %10.3f %10.3f %10.3f" $load [file tail $activity] \
    [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}] [expr {1e3 * $total}] {*}$drops]
}

# Static drop scales with current, so the drop at 1.25 times full load is 1.25 times that at
# full load, which the specification's 2% per rail is held against.
set margin_load 1.25
set budget_pct 2.0
puts $summary ""
puts $summary [format "%-5s %12s %14s %12s" rail full_drop_% drop_1.25x_% budget_share_%]
foreach net_name {VDD VSS} drop $full_drops {
  set scaled [expr {$margin_load * $drop}]
  puts $summary [format "%-5s %12.3f %14.3f %12.1f" $net_name $drop $scaled [expr {100.0 * $scaled / $budget_pct}]]
}
puts $summary ""
puts $summary [format "%-13s %-5s %9s %9s  %s" load rail x_um y_um "worst instance"]
dict for {load places} $worst_places {
  dict for {net_name place} $places {
    lassign $place instance x y
    puts $summary [format "%-13s %-5s %9.2f %9.2f  %s" $load $net_name $x $y $instance]
  }
}
close $summary

# Current of each tap at full load: the grid current that leaves the tap's square, on TopMetal2
# and through the vias below it. The six taps of a rail together must carry the full load's
# current.
set tap_report [open $reports/taps.txt w]
puts $tap_report [format "%-5s %-6s %9s %9s %11s %8s" rail edge x_um y_um current_mA share_%]
set tap_list [open $taps]
set tap_lines [split [string trim [read $tap_list]] "\n"]
close $tap_list
set half [expr {$edge_strap_width / 2.0}]
foreach net_name {VDD VSS} {
  set squares {}
  foreach line $tap_lines {
    lassign $line tap_net layer x y side
    if {$tap_net eq $net_name} {
      dict set squares [list $x $y $side] 0.0
    }
  }
  set csv [open $reports/full_${net_name}_currents.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    if {![string match *TopMetal2* $line]} {
      continue
    }
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    dict for {square total} $squares {
      lassign $square x y
      set inside0 [expr {$layer0 eq "TopMetal2" && abs($x0 - $x) <= $half && abs($y0 - $y) <= $half}]
      set inside1 [expr {$layer1 eq "TopMetal2" && abs($x1 - $x) <= $half && abs($y1 - $y) <= $half}]
      if {$inside0 != $inside1} {
        dict set squares $square [expr {$total + $current}]
      }
    }
  }
  close $csv
  set sum [tcl::mathop::+ {*}[dict values $squares]]
  if {abs($sum - $full_current) > 0.01 * $full_current} {
    error [format "power reports: the taps of %s carry %.2f mA, the full load draws %.2f mA" $net_name [expr {1e3 * $sum}] [expr {1e3 * $full_current}]]
  }
  foreach square [lsort -index 2 [lsort -real -index 0 [dict keys $squares]]] {
    lassign $square x y side
    set current [dict get $squares $square]
    puts $tap_report [format "%-5s %-6s %9.2f %9.2f %11.2f %8.1f" $net_name $side $x $y [expr {1e3 * $current}] [expr {100.0 * $current / $sum}]]
  }
  puts $tap_report [format "%-5s %-6s %9s %9s %11.2f %8.1f" $net_name all - - [expr {1e3 * $sum}] 100.0]
}
close $tap_report
puts [exec cat $reports/summary.txt]
puts [exec cat $reports/taps.txt]
