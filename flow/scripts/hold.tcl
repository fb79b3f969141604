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
# wires, and only the nets that the clock and design-rule steps below add get placement estimates.
# The SDC is read again after each extraction, since the port budgets count from the mean clock
# arrival at the time it is read (as the sign-off command reads it)
read_extraction $build/hold_parasitics/parasitics
read_sdc $::env(SDC_FILE)
report_corner_slack $reports/hold_slack_before.txt

set routed [routed_cells]
set routed_pins [routed_nets]
remove_fillers

# Repair buffer chains
# repair_timing can string repair buffers in series on one net and keep them when the move
# fails. On route_9 ECO round 2 left 27 sg13g2_buf_2 (rebuffer*) within 20 um on a net of ring
# 7's replay, 3.2 ns that took setup to -0.497 ns at sign-off's extraction. A chain of
# single-load repair buffers only adds delay, so each one of chain_min or more cells is removed
# up to its last buffer, which keeps its loads. The delay cells below mend what that costs hold.
set chain_min 4
proc repair_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc next_in_chain {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [[lindex $loads 0] getInst]
  return [expr {[repair_buffer $load] && [[[lindex $loads 0] getMTerm] getName] eq "A" ? $load : ""}]
}
set chained {}
foreach inst [$block getInsts] {
  if {[repair_buffer $inst] && [set next [next_in_chain $inst]] ne ""} {
    dict set chained [$next getName] 1
  }
}
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![repair_buffer $inst] || [dict exists $chained [$inst getName]]} {
    continue
  }
  set chain {}
  set cell $inst
  while {[set next [next_in_chain $cell]] ne ""} {
    lappend chain [$cell getName]
    set cell $next
  }
  if {[llength $chain] >= $chain_min} {
    puts "hold: [llength $chain] chained repair buffers from [lindex $chain 0] to [$cell getName]"
    lappend chain_buffers {*}$chain
  }
}
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
puts "hold: [llength $chain_buffers] chained repair buffers removed"

# Clock leaves in the banks' channel
# The tree can feed a leaf in the record banks' channel from a buffer north of bank 1, whose wire
# then runs round the bank's east end. In route_7 four such leaves clocked the east_rec_data
# registers up to 0.527 ns after the mean at the slow corner (sign-off's port skew allows 0.5 ns),
# and the ECO rounds found no balancing buffer above them to remove. Each such leaf is fed instead
# by a new buffer beside its nearest ancestor inside the channel. The delay cells below then
# mend what this moves of hold.
set banks [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist u_rec_mem 2]
lassign [box_microns [[dict get $banks 0] getBBox]] - - channel_x1 channel_y0
lassign [box_microns [[dict get $banks 1] getBBox]] - channel_y1 - -
proc in_channel {inst} {
  global channel_x1 channel_y0 channel_y1
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  return [expr {$x1 <= $channel_x1 && $y0 >= $channel_y0 && $y1 <= $channel_y1}]
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set channel_groups {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![in_channel $inst]} {
    continue
  }
  set parent [clock_driver [[$inst findITerm A] getNet]]
  if {$parent eq "" || [in_channel $parent]} {
    continue
  }
  set ancestor $parent
  for {set depth 0} {$depth < 8 && $ancestor ne ""} {incr depth} {
    if {[in_channel $ancestor]} {
      break
    }
    set input [$ancestor findITerm A]
    set ancestor [expr {$input eq "NULL" ? "" : [clock_driver [$input getNet]]}]
  }
  if {$ancestor eq "" || ![in_channel $ancestor]} {
    puts "hold: clock leaf [$inst getName] in the channel has no ancestor there"
    continue
  }
  dict lappend channel_groups [$ancestor getName] $inst
}
set channel_buffers 0
dict for {name leaves} $channel_groups {
  set ancestor [$block findInst $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] hold_channel_clock_$channel_buffers]
  set net [odb::dbNet_create $block hold_channel_clock_${channel_buffers}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$ancestor findITerm X] getNet]
  [$buffer findITerm X] connect $net
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
  }
  lassign [$ancestor getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "hold: [llength $leaves] clock leaves in the channel fed from $name ([join [lmap leaf $leaves {$leaf getName}]])"
  incr channel_buffers
}

# Slew and load misses on the extracted wires
# ECO round 2 routes its changed nets again after its last look at design rules. In route_7 that
# left ring 0's A_DIN[1] at 0.620 ns against its 0.595 ns limit and the D pin of
# u_ring3.a_din[17]_reg 1 ps over the cell's limit at sign-off. Each pin over its limit gets a
# buffer, in front of it for an SRAM input and right after its net's driver otherwise, so that
# the driver sees a short wire and the buffer drives the long one.
proc drv_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set misses {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line - pin limit value slack]} {
      lappend misses [list $pin $limit $value $slack]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "hold: unparsed line in $file: $line"
    }
  }
  return $misses
}
set drv_buffers 0
set buffered_nets {}
foreach miss [drv_misses $reports/hold_drv_before.txt] {
  set pin_name [lindex $miss 0]
  set sta_pin [sta::find_pin $pin_name]
  if {$sta_pin eq "NULL"} {
    error "hold: timer has no pin $pin_name"
  }
  if {[$sta_pin is_top_level_port] || [sta::is_clock $sta_pin]} {
    puts "hold: $pin_name is a port or on a clock network, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $buffered_nets [$net getName]]} {
    continue
  }
  dict set buffered_nets [$net getName] 1
  if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $sta_pin] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_drv_$drv_buffers -net_name hold_drv_${drv_buffers}_net
    puts "hold: buffer in front of $pin_name ([lrange $miss 1 end])"
  } else {
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq ""} {
      puts "hold: [$net getName] has no cell driver, left as it is"
      continue
    }
    lassign [$driver getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$sta_pin net] -location [list [microns $x] [microns $y]] \
      -buffer_name hold_drv_$drv_buffers -net_name hold_drv_${drv_buffers}_net
    puts "hold: buffer after [[$driver getInst] getName] for $pin_name ([lrange $miss 1 end])"
  }
  incr drv_buffers
}
puts "hold: $channel_buffers channel clock buffers, $drv_buffers buffers for design-rule misses"
if {$channel_buffers + $drv_buffers + [llength $chain_buffers] > 0} {
  estimate_parasitics -placement
  read_extraction $build/hold_parasitics/parasitics
  read_sdc $::env(SDC_FILE)
}
drv_misses $reports/hold_drv_after.txt

# Endpoints short of hold, with their setup slack
# The test controls (test_mode, scan_en) at 0 0 give func and mbist, at 1 1 scan shift and at
# 1 0 scan capture. A hold check does not depend on the clock period, so the three settings
# cover the four modes. Each change of the setting times the whole design again, so each pass
# changes it only five times.
set hold_target 0.03
proc endpoint_slacks {target skipped} {
  global timing_corners test_control_ports
  set misses {}
  foreach setting {{0 0} {1 1} {1 0}} {
    foreach port $test_control_ports value $setting {
      set_case_analysis $value [get_ports $port]
    }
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
  foreach setting {{1 1} {0 0}} {
    foreach port $test_control_ports value $setting {
      set_case_analysis $value [get_ports $port]
    }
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
