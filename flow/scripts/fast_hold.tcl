# Fast-corner hold stage: delay cells in front of the pins that the fast corner, timed alone,
# leaves short of hold after the closing stage
#
# The port budgets of the SDC count from the mean clock arrival at the registers, as the
# sign-off command's sdc.tcl measures it when the SDC is read (a reference clock pin and its
# offset at each corner). The stages before read the SDC when they open the database and the
# extraction after it, so their budgets count from arrivals on placement estimates. On route_12
# the closing stage so read +0.025 ns of fast hold, while signoff_11 found scan_in[6] ->
# u_est.u_uw.rows[0].entries[73]_reg/SCD at -0.037 ns in all four modes. With the SDC read again
# after the extraction, this stage's fast corner reads the same -0.0366 ns and the next path,
# scan_in[3] -> u_est.u_fft.u_stage1.shift.line[303]_reg/SCD, the same +0.0012 ns as signoff_11.
# It runs in two sessions of one corner each, as the sign-off command times the corners, both on
# the sign-off command's extraction of 8_close:
#   FAST_STEP=list  fast corner alone: every endpoint under hold_target in the three settings of
#                   the test controls, into reports/fast_hold_misses.txt
#   FAST_STEP=fix   slow corner alone: the setup slack of each listed endpoint; a delay cell in
#                   front of each one whose setup slack stays above setup_guard with the cell's
#                   slow delay added; the changed nets routed again; 8_fast.odb
# The sign-off command's slack check on the final database is the judge of the result.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set step $::env(FAST_STEP)
set ::clock_tree_built 1
set misses_file $reports/fast_hold_misses.txt

# Hold target at the fast corner, and the delay cells by their fast and slow delays at a small
# load (the kit's Liberty tables at 0.1 ns input slew and about 5 fF)
set hold_target 0.04
set setup_guard 0.10
set delay_cells {
  sg13g2_dlygate4sd1_1 {fast 0.08 slow 0.22}
  sg13g2_dlygate4sd2_1 {fast 0.13 slow 0.33}
  sg13g2_dlygate4sd3_1 {fast 0.26 slow 0.56}
}
# The test controls at 0 0 give func and mbist, at 1 1 scan shift and at 1 0 scan capture
set settings {{0 0} {1 1} {1 0}}

proc open_one_corner {role} {
  global timing_corners corner_names build
  set timing_corners [list $role]
  open_stage $build/8_close.odb
  set spef $build/fast_parasitics/parasitics/[dict get $corner_names $role].spef
  if {![file exists $spef]} {
    error "fast_hold: no parasitics for the $role corner ($spef)"
  }
  read_spef $spef
  # The port budgets count from the mean clock arrival at the time the SDC is read, so it is
  # read again on the extracted wires, as the sign-off command reads it
  read_sdc $::env(SDC_FILE)
}
proc set_test_controls {setting} {
  global test_control_ports
  foreach port $test_control_ports value $setting {
    set_case_analysis $value [get_ports $port]
  }
}

if {$step eq "list"} {
  open_one_corner fast
  report_corner_slack $reports/fast_slack_before.txt
  set misses {}
  foreach setting $settings {
    set_test_controls $setting
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      if {![dict exists $misses $name] || [lindex [dict get $misses $name] 0] > $slack} {
        dict set misses $name [list $slack $start]
      }
    }
  }
  set out [open $misses_file w]
  dict for {name miss} $misses {
    puts $out [format "%s %.4f %s" $name {*}$miss]
  }
  close $out
  puts "fast_hold: [dict size $misses] endpoints under $hold_target ns at the fast corner alone"
  exit
}
if {$step ne "fix"} {
  error "fast_hold: unknown FAST_STEP $step"
}

open_one_corner slow
set block [ord::get_db_block]
file delete -force $reports/fast_drc.rpt
report_corner_slack $reports/fast_slack_slow_before.txt
set stream [open $misses_file]
set misses {}
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3 || ![string is double [lindex $line 1]]} {
    error "fast_hold: unparsed line in $misses_file: $line"
  }
  dict set misses [lindex $line 0] [lrange $line 1 2]
}
close $stream

# Setup slack of each endpoint at the slow corner, worst of the three settings
set setup {}
foreach setting $settings {
  set_test_controls $setting
  foreach name [dict keys $misses] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach path [find_timing_paths -to $pin -path_delay max] {
      set slack [get_property $path slack]
      if {![dict exists $setup $name] || [dict get $setup $name] > $slack} {
        dict set setup $name $slack
      }
    }
  }
}
unset_case_analysis [get_ports $test_control_ports]

# Each endpoint's cell: the shortest whose fast delay covers the need, the long one beyond
set plan {}
set kept 0
set out [open $reports/fast_hold_cells.txt w]
dict for {name miss} $misses {
  lassign $miss slack start
  if {[get_pins -quiet $name] eq ""} {
    puts $out [format "%-60s %8.4f  from %s, kept: a port" $name $slack $start]
    incr kept
    continue
  }
  set need [expr {$hold_target - $slack}]
  set cell sg13g2_dlygate4sd3_1
  dict for {candidate delays} $delay_cells {
    if {[dict get $delays fast] >= $need} {
      set cell $candidate
      break
    }
  }
  set setup_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : 1e9}]
  if {$setup_slack - [dict get $delay_cells $cell slow] < $setup_guard} {
    puts $out [format "%-60s %8.4f  from %s, kept: setup slack %.4f" $name $slack $start $setup_slack]
    incr kept
    continue
  }
  puts $out [format "%-60s %8.4f  from %s, %s, setup slack %.4f" $name $slack $start $cell $setup_slack]
  dict set plan $name $cell
}
close $out
puts "fast_hold: [dict size $plan] delay cells, $kept endpoints kept"
if {$kept > 0} {
  error "fast_hold: $kept endpoints under the hold target kept without a delay cell ($reports/fast_hold_cells.txt)"
}

if {[dict size $plan] > 0} {
  set routed [routed_cells]
  set routed_pins [routed_nets]
  remove_fillers
  unset_dont_use [dict keys $delay_cells]
  set inserted 0
  dict for {name cell} $plan {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name fast_hold_$inserted -net_name fast_hold_${inserted}_net
    incr inserted
  }
  reroute_changes $routed $routed_pins fast $reports
  estimate_parasitics -placement
  read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef
} else {
  # Nothing routed again: the closing stage's router report stands for this database
  file copy $reports/close_drc.rpt $reports/fast_drc.rpt
}
report_corner_slack $reports/fast_slack_slow_after.txt
save_stage 8_fast
