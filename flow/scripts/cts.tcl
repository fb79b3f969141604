# Clock tree stage: tree and macro taps, then repair at the slow and fast corners
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set timing_corners {slow fast}
open_stage $build/5_place.odb

source $::env(FLOW_DIR)/$design/clock.tcl

# Port budgets count from the built tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_timing_settings
estimate_parasitics -placement

# Repair at both corners
# Hold is repaired with the kit's delay cells, which synthesis was kept from using.
set hold_margin 0.03
repair_design -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilisation
repair_timing -setup -max_utilization $repair_max_utilisation
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation

# Scan shift
# The functional constraints hold scan_en and test_mode at 0, which leaves the chains' hold
# and the reset bypass unchecked. Both are set to 1 as in shift mode for one more setup
# repair, which reaches the 8 ns bound from rst_n through the bypass to every register's reset
# (missed by about 1 ns when only func was repaired), and one more hold repair, and back after.
set_case_analysis 1 [get_ports $test_control_ports]
repair_timing -setup -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
set_case_analysis 0 [get_ports $test_control_ports]
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports/cts_place_check.rpt
save_stage 6_cts

# Reports
estimate_parasitics -placement
report_corner_slack $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

# Insertion delay and spread of each clock's registers, the port registers' offset from the
# mean and the macro clock pins' offset, at each corner
# Registers within three cells of a port, where its capture enable or output buffer sits. Names
# are compared without the escapes that the database keeps in front of brackets.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(west_|east_|ahb_h)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set output [$iterm isOutputSignal]
          if {[$bterm getIoType] eq "INPUT" ? $output : !$output} {
            continue
          }
          if {[is_flop $inst]} {
            dict set found [string map {\\ {}} [$inst getName]] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] != $output} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
set port_registers [port_registers]
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set out [open $reports/cts_clock.txt w]
puts $out [format "%-6s %-6s %-24s %8s %8s %8s %8s" clock corner group count mean_ns min_ns max_ns]
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set all {}
    set ports {}
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      lappend all $time
      if {[dict exists $port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
        lappend ports [expr {$time - $mean}]
      }
    }
    puts $out [format "%-6s %-6s %-24s %8d %8.3f %8.3f %8.3f" $clock $corner registers [llength $all] \
      [expr {$mean * 1e9}] [expr {[tcl::mathfunc::min {*}$all] * 1e9}] [expr {[tcl::mathfunc::max {*}$all] * 1e9}]]
    if {[llength $ports]} {
      puts $out [format "%-6s %-6s %-24s %8d %8s %8.3f %8.3f" $clock $corner "port registers - mean" [llength $ports] - \
        [expr {[tcl::mathfunc::min {*}$ports] * 1e9}] [expr {[tcl::mathfunc::max {*}$ports] * 1e9}]]
    }
    foreach macro $macro_names {
      set offsets {}
      foreach pin [get_pins -quiet $macro/*CLK] {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $rising $name $corner]} {
          lappend offsets [expr {[dict get $rising $name $corner] - $mean}]
        }
      }
      if {[llength $offsets]} {
        puts $out [format "%-6s %-6s %-24s %8d %8s %8.3f %8.3f" $clock $corner "$macro - mean" [llength $offsets] - \
          [expr {[tcl::mathfunc::min {*}$offsets] * 1e9}] [expr {[tcl::mathfunc::max {*}$offsets] * 1e9}]]
      }
    }
  }
}
close $out
report_clock_skew > $reports/cts_skew.txt
