# Idle and two-carrier standard-cell power against full load, at the slow corner
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)

set scope power_activity/bench/dut
set runs {full POWER_FULL two POWER_TWO idle POWER_IDLE}
set limits {two 40.0 idle 15.0}

foreach name [list POWER_DB {*}[dict values $runs]] {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "POWER CHECK FAILED: $name '[expr {[info exists ::env($name)] ? $::env($name) : ""}]' does not exist"
    exit 1
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "POWER CHECK FAILED: POWER_SPEF '$spef' does not exist"
  exit 1
}

set_thread_count $threads
read_libraries
read_db $::env(POWER_DB)

# Clocks propagate once a tree drives the clock port, as the SDC arranges
set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc $::env(SDC_FILE)
apply_timing_settings

# Parasitics
# Without a SPEF the wires are estimated from placement, which serves only to try the mechanics
# before the routed database exists.
if {$spef ne ""} {
  read_spef $spef
  set note "routed netlist with extracted parasitics"
} else {
  estimate_parasitics -placement
  set note "DRY RUN: parasitics estimated from placement, not the target's figure"
}

# Standard-cell power of each run: the design's total less macros and pads
set power {}
foreach {run variable} $runs {
  read_saif -scope $scope $::env($variable)
  report_activity_annotation
  lassign [sta::design_power [sta::cmd_scene]] \
    internal switching leakage total \
    - - - sequential - - - combinational - - - clock - - - macro - - - pad
  set cells [expr {$total - $macro - $pad}]
  dict set power $run $cells
  puts [format "%-5s %-40s standard cells %8.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
    $run [file tail $::env($variable)] [expr {1e3 * $cells}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] \
    [expr {1e3 * $clock}] [expr {1e3 * $macro}]]
}

set failures 0
set full [dict get $power full]
if {$full <= 0.0} {
  puts "POWER CHECK FAILED: no full-load power"
  exit 1
}
foreach {run limit} $limits {
  set ratio [expr {100.0 * [dict get $power $run] / $full}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-5s  %s/full %.1f%% (at most %.0f%%)" $verdict $run $ratio $limit]
}

puts "($note)"
if {$failures} {
  puts "POWER CHECK FAILED: $failures ratios over their budget"
  exit 1
}
puts "POWER CHECK PASSED"
