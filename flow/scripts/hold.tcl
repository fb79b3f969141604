# Hold stage: delay cells in front of the pins that still miss hold after the second ECO round
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set timing_corners {slow typical fast}
set ::clock_tree_built 1
open_stage $build/8_eco2.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# Timing from the sign-off command's extraction of 8_eco2
# repair_timing -hold estimates each net that it tries a move on from placement, and keeps the
# estimate when it takes the move back. On eco_5's database the scan-input endpoint of ring 4
# read -0.107 ns from the extraction and +0.336 ns from placement estimates, so both ECO rounds
# ended with it met in their own view and no cell changed. Here the timer stays on the extracted
# wires, and no resizer command that estimates parasitics runs.
read_extraction $build/hold_parasitics/parasitics
report_corner_slack $reports/hold_slack_before.txt

set routed [routed_cells]
set routed_pins [routed_nets]
remove_fillers

# Endpoints short of hold, with their setup slack
# The test controls at 0 give func and mbist, at 1 scan shift. A hold check does not depend on
# the clock period, so the two settings cover the three modes. Each change of the setting times
# the whole design again, so each pass changes it only three times.
set hold_target 0.03
proc endpoint_slacks {target skipped} {
  global timing_corners test_control_ports
  set misses {}
  foreach setting {0 1} {
    set_case_analysis $setting [get_ports $test_control_ports]
    foreach corner $timing_corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $target \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $skipped $name]} {
          continue
        }
        if {![dict exists $misses $name] || [dict get $misses $name] > $slack} {
          dict set misses $name $slack
        }
      }
    }
  }
  set setup {}
  foreach setting {1 0} {
    set_case_analysis $setting [get_ports $test_control_ports]
    foreach name [dict keys $misses] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach path [find_timing_paths -to $pin -path_delay max -corner slow] {
        set slack [get_property $path slack]
        if {![dict exists $setup $name] || [dict get $setup $name] > $slack} {
          dict set setup $name $slack
        }
      }
    }
  }
  return [list $misses $setup]
}

# Delay cells
# The short cell serves misses up to 0.18 ns, the long one larger misses; a miss that one cell
# does not cover gets another cell in the next pass. Delays are the slow corner's with a small
# load. A pin keeps its miss when the cell would leave it less than setup_guard of setup slack.
set delay_cells {sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd3_1 0.56}
set setup_guard 0.10
unset_dont_use [dict keys $delay_cells]

set inserted 0
set kept {}
set out [open $reports/hold_cells.txt w]
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [endpoint_slacks $hold_target $kept] misses setup_slacks
  puts "hold: pass $pass, [dict size $misses] endpoints under $hold_target ns"
  if {[dict size $misses] == 0} {
    break
  }
  dict for {name slack} $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $out [format "%-60s %8.4f  kept: a port" $name $slack]
      dict set kept $name $slack
      continue
    }
    set need [expr {$hold_target - $slack}]
    set cell [expr {$need <= 0.18 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    set setup [expr {[dict exists $setup_slacks $name] ? [dict get $setup_slacks $name] : 1e9}]
    if {$setup - [dict get $delay_cells $cell] < $setup_guard} {
      puts $out [format "%-60s %8.4f  kept: setup slack %.4f" $name $slack $setup]
      dict set kept $name $slack
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_${pass}_$inserted -net_name hold_${pass}_${inserted}_net
    puts $out [format "%-60s %8.4f  %s, setup slack %.4f" $name $slack $cell $setup]
    incr inserted
  }
  flush $out
}
close $out
puts "hold: $inserted delay cells, [dict size $kept] endpoints kept"
report_corner_slack $reports/hold_slack_after.txt

reroute_changes $routed $routed_pins hold $reports
save_stage 8_hold
