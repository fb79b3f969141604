# Setup stage: the setup misses that the slow corner, timed alone on the sign-off command's
# extraction, still shows after the fast-corner hold stage
#
# It runs in sessions of one corner each, as the sign-off command times the corners, on the
# extraction of 8_close with placement estimates for the nets of the fast-corner hold stage's
# delay cells:
#   SETUP_STEP=list   fast corner alone: the hold slack of each register's data pins, worst of the
#                     three settings of the test controls, into reports/setup_hold_room.txt, and
#                     each pin under the hold target into reports/setup_fast_hold_pins.txt
#   SETUP_STEP=fix    slow corner alone: clock nets over the load limit split; sizing only, in
#                     the three settings of the test controls; then a delay cell in
#                     front of the clock pin of each capture register still short of setup, where
#                     its hold room, its own launch paths and, for a port register, its clock's
#                     port window allow; then delay cells in front of each data pin under the
#                     hold target at the fast or the slow corner, where its setup slack allows;
#                     the changed nets routed again; 8_setup.odb
#   SETUP_STEP=check  fast corner alone: hold on 8_setup.odb, which fails the stage below 0
# The sign-off command's slack check on the final database is the judge of the result.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(FLOW_DIR)/scripts/clock_load.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set step $::env(SETUP_STEP)
set ::clock_tree_built 1

proc open_one_corner {role odb} {
  global timing_corners corner_names build
  set timing_corners [list $role]
  open_stage $build/$odb.odb
  set spef $build/fast_parasitics/parasitics/[dict get $corner_names $role].spef
  if {![file exists $spef]} {
    error "setup_size: no parasitics for the $role corner ($spef)"
  }
  estimate_parasitics -placement
  read_spef $spef
  read_sdc $::env(SDC_FILE)
}

set settings {{0 0} {1 1} {1 0}}
set hold_room_file $reports/setup_hold_room.txt
set hold_pins_file $reports/setup_fast_hold_pins.txt
# Hold target at the data pins, at both corners
set hold_target 0.04
proc set_test_controls {setting} {
  global test_control_ports
  foreach port $test_control_ports value $setting {
    set_case_analysis $value [get_ports $port]
  }
}

if {$step eq "list"} {
  # Registers whose data pins have under hold_listed of hold slack; the others have at least that
  set hold_listed 0.6
  open_one_corner fast 8_fast
  set room {}
  set short_pins {}
  foreach setting $settings {
    set_test_controls $setting
    foreach path [find_timing_paths -path_delay min -slack_max $hold_listed -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      set slack [get_property $path slack]
      if {![dict exists $room $inst] || [dict get $room $inst] > $slack} {
        dict set room $inst $slack
      }
      set name [get_full_name $pin]
      if {$slack < $hold_target && (![dict exists $short_pins $name] || [dict get $short_pins $name] > $slack)} {
        dict set short_pins $name $slack
      }
    }
  }
  set out [open $hold_pins_file w]
  puts $out "# target_ns $hold_target"
  dict for {name slack} $short_pins {
    puts $out [format "%s %.4f" $name $slack]
  }
  close $out
  puts "setup_size: [dict size $short_pins] pins under $hold_target ns of fast-corner hold"
  set out [open $hold_room_file w]
  puts $out "# listed_ns $hold_listed"
  dict for {inst slack} $room {
    puts $out [format "%s %.4f" $inst $slack]
  }
  close $out
  puts "setup_size: [dict size $room] registers with under $hold_listed ns of fast-corner hold"
  exit
}

if {$step eq "check"} {
  open_one_corner fast 8_setup
  report_corner_slack $reports/setup_fast_after.txt
  set worst [find_timing_paths -path_delay min -group_path_count 1]
  if {$worst ne "" && [get_property [lindex $worst 0] slack] < 0} {
    error "setup_size: fast-corner hold [get_property [lindex $worst 0] slack] ns after sizing"
  }
  exit
}
if {$step ne "fix"} {
  error "setup_size: unknown step $step"
}

open_one_corner slow 8_fast
set_thread_count $::env(ROUTE_THREADS)
report_corner_slack $reports/setup_slack_before.txt
set routed [routed_cells]
set routed_pins [routed_nets]

# Clock nets over the load limit, read on the extraction (flow/scripts/clock_load.tcl): the
# closing stage reads its own moves' new loads without their wires, so this reading decides.
set clock_load_splits [split_clock_loads 0.28 setup]

# Repair stops on parasitics read before the fillers went (EST-0104), so they are read again.
# Without a global route in the session the first resize crashed in the global router's
# callback (GlobalRouter::addDirtyNet from dbInst::swapMaster), so the design is routed
# globally first; timing stays on placement estimates and the extraction.
remove_fillers
# The split's new cells are legalised first, with every other cell locked, so that none stands on
# a macro or another cell when the design is routed globally.
if {$clock_load_splits > 0} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $routed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50
estimate_parasitics -placement
read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef

# Sizing only
# No buffers, buffer removal, pin swaps or clones, so every net keeps its pins and its extracted
# wire (buffer removal crashes OpenROAD here, in its slew estimate). The margin covers the
# estimate on the resized cells' nets once they are routed again.
foreach setting $settings {
  set_test_controls $setting
  repair_timing -setup -setup_margin 0.08 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -max_utilization $repair_max_utilisation
}
foreach port $test_control_ports {
  set_case_analysis 0 [get_ports $port]
}
report_corner_slack $reports/setup_slack_sized.txt

# Capture clocks delayed
# A register still under skew_target of setup gets one delay cell in front of its clock pin: the
# shortest whose gain covers its need, else the longest that fits. A cell fits where its fast
# delay plus hold_guard lies within the register's fast-corner hold room, its slow delay plus
# launch_guard within the setup slack of the register's own launch paths, its slow delay plus
# hold_guard within the slow corner's hold slack at its data pins, and, for a port register, its
# slow delay within port_window of its clock's mean. The delays are the rising-edge delays of
# the kit's Liberty tables, printed by scripts/lib_delays.py: the gain at the slow corner read
# low (0.08 ns of input slew, 4 fF of load), the slow and fast costs read high (0.25 ns, 10 fF).
set skew_target 0.05
set hold_guard 0.03
set launch_guard 0.05
set port_window 0.47e-9
set skew_cells {
  sg13g2_buf_1         {fast 0.103 gain 0.120 slow 0.209}
  sg13g2_dlygate4sd1_1 {fast 0.145 gain 0.227 slow 0.318}
  sg13g2_dlygate4sd2_1 {fast 0.191 gain 0.306 slow 0.403}
  sg13g2_dlygate4sd3_1 {fast 0.332 gain 0.591 slow 0.704}
}
set stream [open $hold_room_file]
set hold_room {}
set hold_listed ""
foreach line [split [read $stream] \n] {
  if {[regexp {^# listed_ns (\S+)$} $line - hold_listed]} {
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "setup_size: unparsed line in $hold_room_file: $line"
  }
  dict set hold_room [lindex $line 0] [lindex $line 1]
}
close $stream
if {$hold_listed eq ""} {
  error "setup_size: $hold_room_file has no listed_ns line"
}

# Each short register's need, worst of the three settings
set short {}
foreach setting $settings {
  set_test_controls $setting
  foreach path [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [get_full_name $cell]
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL" || ![string match sg13g2_*df* [[$db_inst getMaster] getName]]} {
      continue
    }
    set need [expr {$skew_target - [get_property $path slack]}]
    if {![dict exists $short $inst] || [dict get $short $inst] < $need} {
      dict set short $inst $need
    }
  }
}

# Port registers: on a timing path from or to a port other than the clocks, resets and test
# controls
set skipped [get_ports [list clk hclk rst_n hresetn mbist_start {*}$test_control_ports]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $skipped $port] < 0} {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
set means {}
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] - - clock_means
  dict set means $clock [lindex $clock_means 1]
}

# Each short register's launch slack and slow-corner hold room, worst of the three settings
set launch {}
set slow_room {}
set data_pins {}
dict for {inst need} $short {
  set pins {}
  foreach data_pin [get_pins $inst/*] {
    if {[get_property $data_pin direction] eq "input" && [get_name $data_pin] ne "CLK"} {
      lappend pins $data_pin
    }
  }
  if {![llength $pins]} {
    error "setup_size: $inst has no data pins"
  }
  dict set data_pins $inst $pins
  dict set launch $inst 1e9
  dict set slow_room $inst 1e9
}
foreach setting $settings {
  set_test_controls $setting
  dict for {inst need} $short {
    foreach path [find_timing_paths -from [get_pins $inst/CLK] -path_delay max] {
      dict set launch $inst [expr {min([dict get $launch $inst], [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay min -to [dict get $data_pins $inst] -group_path_count 1] {
      dict set slow_room $inst [expr {min([dict get $slow_room $inst], [get_property $path slack])}]
    }
  }
}
set_test_controls {0 0}

set plan {}
set fits {}
set skew_buffers {}
set out [open $reports/setup_skew.txt w]
dict for {inst need} $short {
  set clock_pin [get_pins $inst/CLK]
  set room [expr {[dict exists $hold_room $inst] ? [dict get $hold_room $inst] : $hold_listed}]
  set port_room 1e9
  if {[dict exists $port_registers $inst]} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    foreach clock {clk hclk} {
      if {[dict exists $times $clock]} {
        set arrival [lindex [dict get $times $clock] 1]
        set port_room [expr {($port_window - ($arrival - [dict get $means $clock])) * 1e9}]
      }
    }
  }
  set chosen ""
  set fitting {}
  dict for {cell delays} $skew_cells {
    set fast [dict get $delays fast]
    set gain [dict get $delays gain]
    set slow [dict get $delays slow]
    if {$fast + $hold_guard > $room || $slow + $hold_guard > [dict get $slow_room $inst]
        || $slow + $launch_guard > [dict get $launch $inst] || $slow > $port_room} {
      break
    }
    lappend fitting $cell
    if {$chosen eq "" || [dict get $skew_cells $chosen gain] < $need} {
      set chosen $cell
    }
  }
  dict set fits $inst $fitting
  puts $out [format "%-60s need %.4f hold room %.4f slow %.4f launch %.4f port room %s: %s" $inst $need $room \
    [expr {min([dict get $slow_room $inst], 9.9999)}] [expr {min([dict get $launch $inst], 9.9999)}] \
    [expr {$port_room > 1e8 ? "-" : [format %.4f $port_room]}] [expr {$chosen eq "" ? "none" : $chosen}]]
  if {$chosen ne ""} {
    dict set plan $inst $chosen
  }
}
close $out
set_test_controls {0 0}
if {[dict size $plan] > 0} {
  unset_dont_use [dict keys $skew_cells]
  set block [ord::get_db_block]
  set inserted 0
  dict for {inst cell} $plan {
    set pin [get_pins $inst/CLK]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name setup_skew_$inserted -net_name setup_skew_${inserted}_clk]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    dict set skew_buffers $inst [get_full_name $buffer]
    incr inserted
  }
  estimate_parasitics -placement
  read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef
  read_sdc $::env(SDC_FILE)
}
# Second look: a delayed register still under skew_target, timed again with its cell in place, gets
# the next longer cell that fits, once. The Liberty figures read a cell's gain at one slew and
# load; the timer reads it on the register's own wires.
set upsized 0
if {[dict size $plan] > 0} {
  set after {}
  foreach setting $settings {
    set_test_controls $setting
    dict for {inst cell} $plan {
      foreach path [find_timing_paths -path_delay max -to [dict get $data_pins $inst] -group_path_count 1] {
        set slack [get_property $path slack]
        if {![dict exists $after $inst] || [dict get $after $inst] > $slack} {
          dict set after $inst $slack
        }
      }
    }
  }
  set_test_controls {0 0}
  set block [ord::get_db_block]
  set out [open $reports/setup_skew.txt a]
  dict for {inst cell} $plan {
    set buffer [dict get $skew_buffers $inst]
    if {![dict exists $after $inst] || [dict get $after $inst] >= $skew_target} {
      continue
    }
    set fitting [dict get $fits $inst]
    set next [lindex $fitting [expr {[lsearch -exact $fitting $cell] + 1}]]
    puts $out [format "%-60s after %s: %.4f, %s" $inst $cell [dict get $after $inst] \
      [expr {$next eq "" ? "no longer cell fits" : "now $next"}]]
    if {$next ne ""} {
      [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $next]
      dict set plan $inst $next
      incr upsized
    }
  }
  close $out
  if {$upsized > 0} {
    estimate_parasitics -placement
    read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef
    read_sdc $::env(SDC_FILE)
  }
}
puts "setup_size: [dict size $short] registers under $skew_target ns, [dict size $plan] capture clocks delayed, $upsized given a longer cell"

# Hold at the data pins
# A pin under hold_target at the fast corner (the list step's reading on 8_fast) or at the slow
# corner (read here, after the delayed capture clocks) gets a chain of delay cells in front of it.
# Each link is the shortest cell that covers the rest of both needs, else the longest, and the
# chain stops at hold_chain_limit cells or where one more cell's setup cost plus hold_setup_guard
# would pass the pin's setup slack at the slow corner (then the shortest cell that still fits is
# tried). The figures are those that scripts/lib_delays.py --hold prints: the hold that a cell
# gives at each corner (the lesser edge at the low reading) and its setup cost at the slow corner
# (the greater edge at the high reading).
set hold_setup_guard 0.10
set hold_chain_limit 4
set hold_cells {
  sg13g2_dlygate4sd1_1 {fast 0.104 slow 0.227 cost 0.357}
  sg13g2_dlygate4sd2_1 {fast 0.144 slow 0.306 cost 0.450}
  sg13g2_dlygate4sd3_1 {fast 0.273 slow 0.591 cost 0.745}
}
set stream [open $hold_pins_file]
set hold_need {}
set pins_target ""
foreach line [split [read $stream] \n] {
  if {[regexp {^# target_ns (\S+)$} $line - pins_target]} {
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "setup_size: unparsed line in $hold_pins_file: $line"
  }
  dict set hold_need [lindex $line 0] [list [expr {$hold_target - [lindex $line 1]}] 0.0]
}
close $stream
if {$pins_target ne $hold_target} {
  error "setup_size: $hold_pins_file was written for a target of '$pins_target' ns, not $hold_target"
}
foreach setting $settings {
  set_test_controls $setting
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name $pin]
    set need [expr {$hold_target - [get_property $path slack]}]
    set fast_need 0.0
    set slow_need 0.0
    if {[dict exists $hold_need $name]} {
      lassign [dict get $hold_need $name] fast_need slow_need
    }
    dict set hold_need $name [list $fast_need [expr {max($slow_need, $need)}]]
  }
}
set setup_at {}
foreach setting $settings {
  set_test_controls $setting
  dict for {name needs} $hold_need {
    set worst [expr {[dict exists $setup_at $name] ? [dict get $setup_at $name] : 1e9}]
    foreach path [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    dict set setup_at $name $worst
  }
}
set_test_controls {0 0}
set hold_chains {}
set out [open $reports/setup_hold.txt w]
dict for {name needs} $hold_need {
  lassign $needs fast_need slow_need
  set room [dict get $setup_at $name]
  set chain {}
  set fast_given 0.0
  set slow_given 0.0
  set cost 0.0
  while {($fast_given < $fast_need || $slow_given < $slow_need) && [llength $chain] < $hold_chain_limit} {
    set pick ""
    set fitting ""
    dict for {cell delays} $hold_cells {
      if {$cost + [dict get $delays cost] + $hold_setup_guard > $room} {
        break
      }
      set fitting $cell
      if {$fast_given + [dict get $delays fast] >= $fast_need && $slow_given + [dict get $delays slow] >= $slow_need} {
        set pick $cell
        break
      }
    }
    if {$pick eq ""} {
      set pick $fitting
    }
    if {$pick eq ""} {
      break
    }
    lappend chain $pick
    set fast_given [expr {$fast_given + [dict get $hold_cells $pick fast]}]
    set slow_given [expr {$slow_given + [dict get $hold_cells $pick slow]}]
    set cost [expr {$cost + [dict get $hold_cells $pick cost]}]
  }
  set left [expr {$fast_given < $fast_need || $slow_given < $slow_need}]
  puts $out [format "%-60s fast need %.4f slow need %.4f setup %s: %s%s" $name $fast_need $slow_need \
    [expr {$room > 1e8 ? "-" : [format %.4f $room]}] [expr {[llength $chain] ? [join $chain " "] : "none"}] \
    [expr {$left ? " (short)" : ""}]]
  if {[llength $chain]} {
    dict set hold_chains $name $chain
  }
}
close $out
if {[dict size $hold_chains] > 0} {
  unset_dont_use [dict keys $hold_cells]
  set inserted 0
  dict for {name chain} $hold_chains {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
        -buffer_name setup_hold_$inserted -net_name setup_hold_${inserted}_d
      incr inserted
    }
  }
  estimate_parasitics -placement
  read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef
  read_sdc $::env(SDC_FILE)
}
puts "setup_size: [dict size $hold_need] pins under $hold_target ns of hold, [dict size $hold_chains] given delay cells"
foreach setting $settings {
  set_test_controls $setting
  set worst [find_timing_paths -path_delay min -group_path_count 1]
  if {$worst ne ""} {
    puts [format "setup_size: slow-corner hold with test controls %s: %.4f ns at %s" $setting \
      [get_property [lindex $worst 0] slack] [get_full_name [get_property [lindex $worst 0] endpoint]]]
  }
}
set_test_controls {0 0}
sta::redirect_file_begin $reports/setup_paths_after.txt
foreach setting $settings {
  set_test_controls $setting
  puts "test controls $setting"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}
sta::redirect_file_end
set_test_controls {0 0}
report_corner_slack $reports/setup_slack_after.txt

reroute_changes $routed $routed_pins setup $reports
save_stage 8_setup
