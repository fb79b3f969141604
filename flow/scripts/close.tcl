# Closing stage: port-register skew, setup and slew misses that the hold stage leaves
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(FLOW_DIR)/scripts/clock_load.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set timing_corners {slow typical fast}
set ::clock_tree_built 1
open_stage $build/8_hold.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# Timing from the sign-off command's extraction of 8_hold
# The SDC is read again after each extraction, since the port budgets count from the mean clock
# arrival at the time it is read (as the sign-off command reads it)
read_extraction $build/close_parasitics/parasitics
read_sdc $::env(SDC_FILE)
report_corner_slack $reports/close_slack_before.txt

set routed [routed_cells]
set routed_pins [routed_nets]
remove_fillers

# Port registers far from their clock's mean
# Sign-off holds every register on a port path within 0.6 ns of its clock's mean arrival at the
# slow corner, for clk and hclk alike; this stage aims for port_window. Such a register's clock
# pin moves to another net of the same clock and gated branch whose arrival lies near the mean,
# has room under the fanout limit of 8, and is driven from within 100 um. Where the branch has no
# such net, an early register gets delay cells in front of its clock pin, and late ones get a new
# buffer of their own, fed from the deepest net above their leaf that has room and an arrival
# early enough, or hang on such a net directly where a new buffer would make them too late (as
# behind a clock gate whose own output is late). Port registers are those within three logic
# cells of a port, with buffers and inverters between them free.
set port_window 0.47e-9
set rehang_window 0.2e-9
set rehang_reach 100.0
set branch_window 0.3e-9
set branch_delay 0.25e-9
set direct_wire 0.03e-9
set branches [dict create]
set direct_nets [dict create]
set unclocked_ports {clk hclk rst_n hresetn mbist_start test_mode scan_en}
proc flop_inst {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}
proc port_flops {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $::unclocked_ports} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $pending]} {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($input ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]) || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[flop_inst $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        # Buffers, inverters and diodes are free, up to three other cells
        set master [[$inst getMaster] getName]
        set next_depth [expr {[regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master] ? $depth : $depth + 1}]
        if {$next_depth > 3 || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == $input} {
            lappend pending [list [$other getNet] $next_depth]
          }
        }
      }
    }
  }
  return [dict values $found]
}
# The clock that reaches a pin, clk or hclk, and its slow-corner arrival; empty for neither. The
# arrivals are brought up to date first, since each move of a clock pin invalidates them.
proc clock_at {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock {clk hclk} {
    if {[dict exists $times $clock slow]} {
      return [list $clock [dict get $times $clock slow]]
    }
  }
  return {}
}
proc slow_arrival {iterm} {
  return [lindex [clock_at $iterm] 1]
}
set means [dict create]
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] - - clock_means
  dict set means $clock [dict get $clock_means slow]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# First cell above a clock net that is not a buffer: the gate or delay cell that roots its branch
proc branch_root {net} {
  if {[dict exists $::branch_roots [$net getName]]} {
    return [dict get $::branch_roots [$net getName]]
  }
  set up $net
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $up]
    if {$driver eq ""} {
      set root "port"
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set root [$inst getName]
      break
    }
    set up [[$inst findITerm A] getNet]
  }
  dict set ::branch_roots [$net getName] $root
  return $root
}
set ::branch_roots [dict create]

# Buffer-driven clock nets with room: arrival at the driver, its place, loads and branch
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [set loads [net_loads $net]] >= 8} {
    continue
  }
  if {[set timing [clock_at $driver]] eq ""} {
    continue
  }
  lassign $timing clock arrival
  lassign [$driver getAvgXY] - x y
  dict set candidates [$net getName] [list $net $arrival [microns $x] [microns $y] $loads [list $clock [branch_root $net]]]
}
puts "close: [dict size $candidates] clock nets with room"

set rehung 0
set moved 0
set delayed 0
set delay_cells {{sg13g2_dlygate4sd3_1 0.58e-9} {sg13g2_dlygate4sd1_1 0.24e-9} {sg13g2_buf_4 0.15e-9}}
foreach inst [port_flops] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set timing [clock_at $clock_pin]] eq ""} {
    continue
  }
  lassign $timing clock arrival
  set mean [dict get $means $clock]
  set offset [expr {$arrival - $mean}]
  if {abs($offset) <= $port_window} {
    continue
  }
  set net [$clock_pin getNet]
  set leaf_driver [net_driver $net]
  set wire [expr {$leaf_driver eq "" ? 0.0 : $arrival - [slow_arrival $leaf_driver]}]
  set root [list $clock [branch_root $net]]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]

  # Nearest net of the same branch that brings the register near the mean
  set best ""
  set best_distance $rehang_reach
  dict for {name candidate} $candidates {
    lassign $candidate other other_arrival x y loads other_root
    if {$other_root ne $root || $loads >= 8 || $name eq [$net getName]} {
      continue
    }
    if {abs($other_arrival + $wire - $mean) > $rehang_window} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    lassign [dict get $candidates $best] other other_arrival x y loads other_root
    $clock_pin disconnect
    $clock_pin connect $other
    dict set candidates $best [list $other $other_arrival $x $y [expr {$loads + 1}] $other_root]
    puts [format "close: %s %s %+.3f ns, clock pin moved to %s (%.3f ns, %.0f um away)" [$inst getName] \
      $clock [expr {$offset * 1e9}] $best [expr {($other_arrival + $wire - $mean) * 1e9}] $best_distance]
    incr rehung
    continue
  }

  if {$offset < 0} {
    # Delay cells in front of the clock pin, longest first, until the offset is within the rehang window
    set need [expr {-$offset}]
    set cells {}
    foreach pair $delay_cells {
      lassign $pair cell delay
      while {$need - $delay > -$rehang_window && $need > $rehang_window} {
        lappend cells $cell
        set need [expr {$need - $delay}]
      }
    }
    foreach cell $cells {
      set pin [sta::find_pin "[$inst getName]/CLK"]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $pin_x $pin_y] \
        -buffer_name close_clock_$delayed -net_name close_clock_${delayed}_clk]
      [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
      incr delayed
    }
    puts [format "close: %s %+.3f ns early, %s in front of its clock pin" [$inst getName] [expr {$offset * 1e9}] [join $cells {, }]]
    continue
  }

  if {$leaf_driver eq "" || ![string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]} {
    puts [format "close: %s %+.3f ns late, its clock net has no buffer driver" [$inst getName] [expr {$offset * 1e9}]]
    continue
  }
  # The deepest net above its leaf that a new buffer can hang on, near the mean
  set up [[[$leaf_driver getInst] findITerm A] getNet]
  set chosen ""
  for {set depth 0} {$depth < 16 && $up ne "NULL"} {incr depth} {
    set driver [net_driver $up]
    if {$driver eq "" || [set up_arrival [slow_arrival $driver]] eq ""} {
      break
    }
    if {[net_loads $up] < 8 && $up_arrival + $branch_delay - $mean <= $branch_window} {
      set chosen $up
      break
    }
    # Behind a gate whose own output is late, the register can only hang on a net directly
    if {[net_loads $up] < 8 && $up_arrival + $direct_wire - $mean <= $port_window} {
      $clock_pin disconnect
      $clock_pin connect $up
      puts [format "close: %s %+.3f ns late, clock pin moved to %s (about %+.3f ns)" [$inst getName] \
        [expr {$offset * 1e9}] [$up getName] [expr {($up_arrival + $direct_wire - $mean) * 1e9}]]
      incr moved
      dict set direct_nets [$up getName] 1
      set chosen direct
      break
    }
    set up_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$up_inst getMaster] getName]]} {
      break
    }
    set up [[$up_inst findITerm A] getNet]
  }
  if {$chosen eq ""} {
    puts [format "close: %s %+.3f ns late, no net above its leaf has room" [$inst getName] [expr {$offset * 1e9}]]
    continue
  }
  if {$chosen eq "direct"} {
    continue
  }
  dict lappend branches [$chosen getName] [list $inst $pin_x $pin_y $offset [expr {$up_arrival + $branch_delay - $mean}]]
}

# New branches for late registers, up to 8 registers a buffer, grouped from west to east
set branch_count 0
dict for {name registers} $branches {
  set net [$block findNet $name]
  set registers [lsort -real -index 1 $registers]
  for {set first 0} {$first < [llength $registers]} {incr first 8} {
    set group [lrange $registers $first [expr {$first + 7}]]
    if {[net_loads $net] >= 8} {
      puts "close: $name has no room for another branch, [llength $group] late registers stay"
      break
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry inst x y offset estimate
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      puts [format "close: %s %+.3f ns late, on branch %d from %s (about %+.3f ns)" [$inst getName] \
        [expr {$offset * 1e9}] $branch_count $name [expr {$estimate * 1e9}]]
    }
    set count [llength $group]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name close_branch_$branch_count -net_name close_branch_${branch_count}_clk]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    incr branch_count
    incr moved $count
  }
}


# Clock buffers that lost every load go: the tree's and the ECO rounds' clock-slew buffers alike,
# with the antenna diodes left on their output nets. A buffer whose input net is left with no
# load goes in the next pass.
set emptied 0
for {set pass 0} {$pass < 4} {incr pass} {
  set empty {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      lappend empty $inst
    }
  }
  if {![llength $empty]} {
    break
  }
  foreach inst $empty {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    puts "close: [$inst getName] drives no clock pin any more, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr emptied
  }
}
# A net that took registers directly gets a stronger driver: the registers hung on it lost their
# own leaf buffer, and the wire to them is the one that the leaf or an ECO round's clock-slew
# buffer used to drive.
set upsized 0
set strong [[ord::get_db] findMaster sg13g2_buf_8]
dict for {name -} $direct_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster $strong
    puts "close: [$inst getName] ($master) drives $name with direct registers, now sg13g2_buf_8"
    incr upsized
  }
}
puts "close: $rehung port registers moved to another clock net, $moved up the tree or to $branch_count new branches, $delayed delay cells, $emptied clock buffers without loads removed"

# Slew misses at SRAM inputs
# A buffer in front of the pin takes the long wire off the SRAM's input.
set drv_buffers 0
report_check_types -max_slew -violators > $reports/close_drv_before.txt
set stream [open $reports/close_drv_before.txt]
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line - pin_name limit value slack]} {
    if {[string match "*VIOLATED*" $line]} {
      error "close: unparsed line in $reports/close_drv_before.txt: $line"
    }
    continue
  }
  set pin [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
    puts "close: slew miss at $pin_name left to the setup repair below"
    continue
  }
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name close_drv_$drv_buffers -net_name close_drv_${drv_buffers}_net
  puts "close: buffer in front of $pin_name ($value ns, limit $limit)"
  incr drv_buffers
}
close $stream
# Clock nets over the load limit, after the port registers' moves, whose new loads count
# (flow/scripts/clock_load.tcl). The setup and hold repair below and the later stages see the
# changed latencies.
set clock_load_limit 0.28
set clock_load_splits [split_clock_loads $clock_load_limit close]

if {$rehung + $moved + $delayed + $emptied + $upsized + $drv_buffers + $clock_load_splits > 0} {
  estimate_parasitics -placement
  read_extraction $build/close_parasitics/parasitics
  read_sdc $::env(SDC_FILE)
}

# Setup by sizing only
# No buffers and no pin swaps, so that repair cannot build a new chain (hold stage) and every
# net keeps its pins.
repair_timing -setup -setup_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -max_utilization $repair_max_utilisation
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.02 -max_utilization $repair_max_utilisation
report_corner_slack $reports/close_slack_after.txt

reroute_changes $routed $routed_pins close $reports
save_stage 8_close
