# Closure ECO on the routed database: the last timing and design-rule misses, from extracted wires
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

# Rounds
# Round 1 repairs the routed database (8_route) from its extraction in eco_parasitics. Round 2
# repairs round 1's result (8_eco) from eco2_parasitics: round 1 repairs new and rerouted nets
# from placement estimates, and once routed, some of them came out slower (eco_2: a new
# sg13g2_buf_1 fanout buffer drove 0.23 pF) or with loads that round 1 never saw. Each round's
# cells and nets carry its own prefix, so that no name is taken twice. A third round crashed in
# the global router during setup repair twice (eco_4, eco_5), so what round 2 leaves of hold is
# mended by the hold stage instead.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch -- $eco_round {
  1 {
    set eco_input 8_route
    set eco_output 8_eco
    set eco_parasitics $build/eco_parasitics/parasitics
    set prefix eco
  }
  2 {
    set eco_input 8_eco
    set eco_output 8_eco2
    set eco_parasitics $build/eco2_parasitics/parasitics
    set prefix eco2
  }
  default {
    error "eco: unknown round $eco_round"
  }
}
open_stage $build/$eco_input.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# Timing from the routed wires, as the sign-off command extracts them in the stage before: maximum
# RC at the slow corner, minimum RC at the fast one, each corner from its own file. The flow's own
# nominal extraction read the first round's slow-corner setup 0.5 ns and hold 0.2 ns better than
# sign-off did, and hid the slew misses on the test_mode net and the SRAM output loads.
# The port budgets count from the mean clock arrival at the time the SDC is read, so the SDC is
# read again on the extracted wires, as the sign-off command reads it (route_13: read before the
# extraction, a scan-input hold path read +0.025 ns against sign-off's -0.037 ns).
proc read_corner_parasitics {} {
  global eco_parasitics
  read_extraction $eco_parasitics
  read_sdc $::env(SDC_FILE)
}
read_corner_parasitics
report_corner_slack $reports/${prefix}_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_drv_before.txt

# Cells and nets as routed
set routed [routed_cells]
set routed_pins [routed_nets]

remove_fillers

# Global routing
# Timing repair runs without the incremental global router. With it, rebuffering read the
# database's global routes, which date from before detailed routing and miss the antenna diodes
# that the route stage added (RSZ-0074: route to 1 of 3 pins), and buffer insertion stopped it
# (GRT-0703). Repair reads placement estimates and the extracted wires instead, and the design
# is routed globally afresh once the changed cells are legal, so that every net has a guide.

# Clock nets over the fanout limit
# The tree builder can leave a branch point or a clock gate with more than eight loads. Its buffer
# or gate is copied, with every input on the same nets, and the copy takes the loads of the
# eastern half, so that both halves keep their latency and a gate copy its enable.
set clock_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_buf_* $driver_master] && $driver_master ne $clock_gate_cell} {
    continue
  }
  set buffer [$driver getInst]
  set copy [odb::dbInst_create $block [$buffer getMaster] ${prefix}_clock_copy_$clock_splits]
  set copy_net [odb::dbNet_create $block ${prefix}_clock_copy_${clock_splits}_clk]
  $copy_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set by_x [lsort -real -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set east [lrange $by_x [expr {[llength $by_x] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach pair $east {
    set iterm [lindex $pair 1]
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$buffer getLocation] bx by
  $copy setLocation [expr {($bx + round($sum_x / [llength $east])) / 2}] [expr {($by + round($sum_y / [llength $east])) / 2}]
  $copy setPlacementStatus PLACED
  incr clock_splits
}
puts "eco: $clock_splits clock nets split"

# Parasitics for repair
# Repair needs an estimator source for the nets that it changes. It is placement, since the
# global routes in the database miss the diodes that the route stage added. The extracted
# parasitics are read again over the estimates, so that untouched nets keep their real wires.
# The platform's signal wire capacitance is raised by 12%: on the database of a trial second
# round, placement estimates of 1,992 nets read a median 0.89 of their extracted wire load at
# the slow corner.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.12}]
estimate_parasitics -placement
read_corner_parasitics

# Clock pins over the slew limit
# Sign-off holds each register's clock pin to 150 ps at the typical corner. The timer gives a pin's
# worst slew, which is the slow corner's; there the first round's worst clock pin read 0.31 ns
# against 0.25 ns at typical. Sinks over 0.17 ns at slow get a buffer beside them, fed from their
# net, so that the long wire ends on the buffer's input. Timing repair below then sees the added
# latency.
# Sinks are grouped by place first, each group within clock_sink_radius of its first sink: in
# eco_2 one buffer for all slow sinks of a net stood between two groups 1.1 mm apart, and its
# six pins read 0.26 ns at slow. Where the slow net is driven by an earlier round's clock-slew
# buffer, that buffer moves to its first group and copies of it on its input net take the other
# groups, so that no second buffer stage is added.
set clock_pin_slew_limit 0.17
set clock_sink_radius [ord::microns_to_dbu 100]
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_pin_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: clock pin [get_full_name $pin] has no net in the database"
  }
  dict lappend slow_sinks [[$iterm getNet] getName] [list $pin $iterm $slew]
}

# Groups of load pins by place: a pin joins the first group whose first pin lies within the
# radius (Manhattan), else it starts a group. Each group is {x y iterms}, with x and y its centre.
proc group_by_place {iterms radius} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x0 y0 members
      if {abs($x - $x0) + abs($y - $y0) <= $radius} {
        lset groups $i [list $x0 $y0 [linsert $members end $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  set centred {}
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centred [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}] $members]
  }
  return $centred
}

# A clock buffer built in the database like the copies above: inserted by the resizer, the buffer
# left the incremental global router without a segment at its pin (GRT-0703 in the first timing
# repair). It takes the given loads off their net.
set clock_slew_buffers 0
proc clock_slew_buffer {master input_net loads x y} {
  global block prefix clock_slew_buffers
  set buffer [odb::dbInst_create $block $master ${prefix}_clock_slew_$clock_slew_buffers]
  set new_net [odb::dbNet_create $block ${prefix}_clock_slew_${clock_slew_buffers}_clk]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $new_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr clock_slew_buffers
  return $buffer
}

set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
dict for {net_name sinks} $slow_sinks {
  foreach sink $sinks {
    lassign $sink pin iterm slew
    puts "eco: clock pin [get_full_name $pin] at [format %.3f $slew] ns on $net_name"
  }
  set net [[lindex $sinks 0 1] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match *_clock_slew_* [[$driver getInst] getName]]} {
    # An earlier round's clock-slew buffer: it and its copies serve the groups of all its loads
    # but antenna diodes, which stay on the net.
    set owner [$driver getInst]
    set input_net [[$owner findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    set groups [group_by_place $loads $clock_sink_radius]
    lassign [lindex $groups 0] x y
    $owner setLocation $x $y
    foreach group [lrange $groups 1 end] {
      lassign $group x y members
      clock_slew_buffer [$owner getMaster] $input_net $members $x $y
    }
    puts "eco: [$owner getName] moved to the first of [llength $groups] groups of its [llength $loads] loads"
  } else {
    set groups [group_by_place [lmap sink $sinks {lindex $sink 1}] $clock_sink_radius]
    foreach group $groups {
      lassign $group x y members
      clock_slew_buffer $buf_8 $net $members $x $y
    }
    puts "eco: [llength $groups] buffers for the slow pins of $net_name"
  }
}
puts "eco: $clock_slew_buffers clock buffers for [dict size $slow_sinks] nets with slow clock pins"
if {[dict size $slow_sinks] > 0} {
  estimate_parasitics -placement
  read_corner_parasitics
}

# Late port registers
# Sign-off holds the registers on port paths to 0.6 ns of their clock's mean arrival, for clk and
# hclk alike. A port register later than its clock's mean by port_skew_limit loses
# the nearest balancing buffer (delaybuf_*) above it that drives one cell, and so do the other
# registers below that buffer. Registers on timing paths from or to a port count, the scan
# ports too; clocks, resets and test controls are not port paths.
set port_skew_limit 0.45e-9
proc port_registers {} {
  global test_control_ports
  set skipped [get_ports [list clk hclk rst_n hresetn {*}$test_control_ports]]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skipped $port] < 0} {
      lappend inputs $port
    }
  }
  set found {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

# The nearest balancing buffer above a clock pin that drives only one cell, or ""
proc balancing_buffer_above {iterm} {
  global clock_gate_cell
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver ""
    set cells 0
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      } elseif {[[[$net_iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr cells
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match delaybuf_* [$driver getName]] && $cells == 1} {
      return $driver
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq $clock_gate_cell} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set port_registers [port_registers]
set removed_buffers {}
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] - clock_pins clock_means
  set mean [dict get $clock_means slow]
  dict for {pin corners} $clock_pins {
    set late [expr {[dict get $corners slow] - $mean}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$late <= $port_skew_limit || $iterm eq "NULL" || ![dict exists $port_registers [[$iterm getInst] getName]]} {
      continue
    }
    set buffer [balancing_buffer_above $iterm]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {$buffer eq ""} {
      puts "eco: $clock port register $inst_name is [format %.3f [expr {$late * 1e9}]] ns late, with no balancing buffer above it to remove"
      continue
    }
    puts "eco: $clock port register $inst_name is [format %.3f [expr {$late * 1e9}]] ns late, below [$buffer getName]"
    dict set removed_buffers [$buffer getName] $buffer
  }
}
dict for {name buffer} $removed_buffers {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
puts "eco: [dict size $removed_buffers] balancing buffers removed above late port registers"
if {[dict size $removed_buffers] > 0} {
  estimate_parasitics -placement
  read_corner_parasitics
}

# Design rules
# As in placement, the case analysis on the test controls is lifted while repair_design runs,
# since it leaves constant nets alone and test_mode reaches every clock gate's SCE pin.
# New buffers are sg13g2_buf_2 or larger. In a trial second round, repair_design's fanout
# buffers were sg13g2_buf_1 and drove up to 0.27 pF once legalised and routed (1.26 ns), which
# made a new worst setup path and 80 recovery misses on the reset tree in scan shift.
set_dont_use sg13g2_buf_1

# Nets over the fanout limit only through antenna diodes
# repair_design counts the route stage's antenna diodes as loads, while sign-off counts only real
# ones. In eco_3 the second round split a reset net of eight loads and six diodes with two fanout
# buffers, which cost the reset bypass 0.4 ns in scan shift. Such nets are kept out of
# repair_design.
set fanout_limit 8
set diode_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$diodes > 0 && $loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
    $net setDoNotTouch 1
    lappend diode_nets $net
  }
}
puts "eco: [llength $diode_nets] nets over the fanout limit only through diodes kept from repair_design"

unset_case_analysis [get_ports $test_control_ports]
repair_design -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilisation
read_sdc $::env(SDC_FILE)
foreach net $diode_nets {
  $net setDoNotTouch 0
}

# Design-rule misses that repair_design leaves on the routed wires
# repair_design judges a net by its own estimate, so a net whose routed wire is longer than the
# estimate keeps its slew or load miss (in the first ECO round, 3.6 ns of slew at ring address
# registers). The extracted wires are read again, and each remaining miss gets a buffer: in front
# of an SRAM input whose own slew limit is missed, else right after the net's driver, which then
# sees a short wire while the buffer drives the long one.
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
      error "eco: unparsed line in $file: $line"
    }
  }
  return [concat $misses [sram_output_misses $file]]
}

# SRAM outputs
# The SRAM views set max_capacitance on each output bus, and the timer does not pass it on to the
# bus's bit pins, so neither report_check_types nor repair_design sees an SRAM output over its
# load (eco_4: ring 2's A_DOUT[20] at 64.91 fF against 64 fF in sign-off, unseen by the ECO).
# Each output's load is read at every corner against the bus limit less 3%, a margin for the
# wires that the round routes again beside it.
set sram_output_limit 0.064
set sram_output_margin 0.97
proc sram_output_misses {file} {
  global sram_output_limit sram_output_margin
  set limit [expr {$sram_output_limit * $sram_output_margin}]
  set stream [open $file a]
  puts $stream "\nSRAM outputs over [format %.4f $limit] pF"
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [[sta::find_pin $pin_name] net]
      set load 0.0
      foreach scene [sta::scenes] {
        set load [expr {max($load, 1e12 * [$net capacitance $scene max])}]
      }
      if {$load > $limit} {
        set slack [expr {$limit - $load}]
        puts $stream [format "%-40s %.4f %.4f %.4f" $pin_name $limit $load $slack]
        lappend misses [list $pin_name [format %.4f $limit] [format %.4f $load] [format %.4f $slack]]
      }
    }
  }
  close $stream
  return $misses
}

proc buffer_drv_misses {misses round} {
  global prefix
  set buffered {}
  set count 0
  foreach miss $misses {
    set pin_name [lindex $miss 0]
    set sta_pin [sta::find_pin $pin_name]
    if {$sta_pin eq "NULL"} {
      error "eco: timer has no pin $pin_name"
    }
    if {[$sta_pin is_top_level_port]} {
      puts "eco: port $pin_name left as it is"
      continue
    }
    if {[sta::is_clock $sta_pin]} {
      puts "eco: $pin_name is on a clock network, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      puts "eco: $pin_name is on no signal net, left as it is"
      continue
    }
    set net_name [$net getName]
    if {[dict exists $buffered $net_name]} {
      continue
    }
    dict set buffered $net_name 1
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $sta_pin] -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_drv_${round}_$count -net_name ${prefix}_drv_${round}_${count}_net
      puts "eco: buffer in front of $pin_name ([lrange $miss 1 end])"
    } else {
      set driver ""
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set driver $net_iterm
        }
      }
      if {$driver eq ""} {
        puts "eco: $net_name has no cell driver, left as it is"
        continue
      }
      lassign [$driver getAvgXY] - x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$sta_pin net] -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_drv_${round}_$count -net_name ${prefix}_drv_${round}_${count}_net
      puts "eco: buffer after [[$driver getInst] getName]/[[$driver getMTerm] getName] for $pin_name ([lrange $miss 1 end])"
    }
    incr count
  }
  return $count
}

read_corner_parasitics
set drv_buffers 0
for {set round 0} {$round < 2} {incr round} {
  set misses [drv_misses $reports/${prefix}_drv_round$round.txt]
  puts "eco: [llength $misses] design-rule misses from extracted wires, round $round"
  if {[llength $misses] == 0} {
    break
  }
  incr drv_buffers [buffer_drv_misses $misses $round]
}
puts "eco: $drv_buffers buffers for design-rule misses"

# Repair at the three corners, in func and then in scan shift
# Round 2 keeps a larger hold margin: round 1's 0.03 ns left one scan-input path at -0.047 ns
# once its nets were routed (eco_2).
set hold_margin [expr {$eco_round == 1 ? 0.03 : 0.05}]
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# A setup margin covers the estimate on the nets that repair changes (the first ECO round,
# without it, left one endpoint at -0.126 ns once extracted). We aim for 50 ps at the sign-off
# command's extraction. Round 2 repaired to +0.058 ns on its estimates and read +0.003 ns once
# extracted (eco_5), so it repairs to twice that margin.
set setup_margin [expr {$eco_round == 1 ? 0.05 : 0.10}]
# A second setup pass takes what the first left and what the hold buffers cost (on the first
# database read with the sign-off command's wires, one endpoint stayed at -0.004 ns after the
# first pass).
# Setup repair swaps no pins: a third round on 26bc9c3 stopped with a segmentation fault in the
# pin swap move, and the 39 swaps of eco_2's first round made the rtl check lose its pairing of
# registers (eco_3).
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_utilization $repair_max_utilisation
set_case_analysis 1 [get_ports $test_control_ports]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
set_case_analysis 0 [get_ports $test_control_ports]

# Only new, resized and moved cells move, and only their nets are routed again
reroute_changes $routed $routed_pins $prefix $reports
save_stage $eco_output
