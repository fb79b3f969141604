# Closing stage: port-register skew, setup and slew misses that the hold stage leaves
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
open_stage $build/8_hold.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# Timing from the sign-off command's extraction of 8_hold
read_extraction $build/close_parasitics/parasitics
report_corner_slack $reports/close_slack_before.txt

set routed [routed_cells]
set routed_pins [routed_nets]
remove_fillers

# Port registers far from the mean
# Sign-off holds every register on a port path within 0.5 ns of the clock's mean arrival. On
# route_9 the buf_4 tree left the west port's carrier and slot registers 0.55 ns late and two
# scan-chain ends 0.52 and 0.61 ns early at the slow corner. A late register's clock pin moves
# up to the net that feeds its leaf buffer, one buffer earlier, where that net has room under
# the fanout limit. An early register gets a buffer in front of its clock pin. Port registers
# are those within three logic cells of a port, with buffers and inverters between them free.
set port_window 0.47e-9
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
proc slow_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict exists $times clk slow] ? [dict get $times clk slow] : ""}]
}
lassign [::clock_arrival::measure clk] - - means
set mean [dict get $means slow]
set moved 0
set delayed 0
foreach inst [port_flops] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set arrival [slow_arrival $clock_pin]] eq ""} {
    continue
  }
  set offset [expr {$arrival - $mean}]
  if {abs($offset) <= $port_window} {
    continue
  }
  set net [$clock_pin getNet]
  if {$offset > 0} {
    set leaf ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      puts [format "close: %s %+.3f ns late, its clock net has no buffer driver" [$inst getName] [expr {$offset * 1e9}]]
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      puts [format "close: %s %+.3f ns late, the net above %s has %d loads" [$inst getName] [expr {$offset * 1e9}] [$leaf getName] $loads]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    puts [format "close: %s %+.3f ns late, clock pin moved above %s" [$inst getName] [expr {$offset * 1e9}] [$leaf getName]]
    incr moved
  } else {
    lassign [$clock_pin getAvgXY] - x y
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name close_clock_$delayed -net_name close_clock_${delayed}_clk]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    puts [format "close: %s %+.3f ns early, buffer in front of its clock pin" [$inst getName] [expr {$offset * 1e9}]]
    incr delayed
  }
}

# Leaf buffers that lost every load go
set emptied 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr emptied
  }
}
puts "close: $moved port registers moved up a level, $delayed delayed by a buffer, $emptied empty leaf buffers removed"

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
if {$moved + $delayed + $emptied + $drv_buffers > 0} {
  estimate_parasitics -placement
  read_extraction $build/close_parasitics/parasitics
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
