# Closure ECO on the routed database: the last timing and design-rule misses, from extracted wires
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage $build/8_route.odb
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "8_route.odb holds no global route"
}

# Timing from the routed wires, extracted in the stage before
read_spef $build/8_route.spef
report_corner_slack $reports/eco_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv_before.txt

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Clock nets over the fanout limit
# The tree builder can leave a branch point with more than eight loads. Its buffer is copied,
# and the copy takes the loads of the eastern half, so that both halves keep their latency.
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
  if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  set copy [odb::dbInst_create $block [$buffer getMaster] eco_clock_copy_$clock_splits]
  set copy_net [odb::dbNet_create $block eco_clock_copy_${clock_splits}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm X] connect $copy_net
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
estimate_parasitics -placement
read_spef $build/8_route.spef

# Design rules
# As in placement, the case analysis on the test controls is lifted while repair_design runs,
# since it leaves constant nets alone and test_mode reaches every clock gate's SCE pin.
unset_case_analysis [get_ports $test_control_ports]
repair_design -max_wire_length $repair_max_wire_length -max_utilization $repair_max_utilisation
read_sdc $::env(SDC_FILE)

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
  return $misses
}

proc buffer_drv_misses {misses round} {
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
        -buffer_name eco_drv_${round}_$count -net_name eco_drv_${round}_${count}_net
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
        -buffer_name eco_drv_${round}_$count -net_name eco_drv_${round}_${count}_net
      puts "eco: buffer after [[$driver getInst] getName]/[[$driver getMTerm] getName] for $pin_name ([lrange $miss 1 end])"
    }
    incr count
  }
  return $count
}

read_spef $build/8_route.spef
set drv_buffers 0
for {set round 0} {$round < 2} {incr round} {
  set misses [drv_misses $reports/eco_drv_round$round.txt]
  puts "eco: [llength $misses] design-rule misses from extracted wires, round $round"
  if {[llength $misses] == 0} {
    break
  }
  incr drv_buffers [buffer_drv_misses $misses $round]
}
puts "eco: $drv_buffers buffers for design-rule misses"

# Repair at both corners, in func and then in scan shift
set hold_margin 0.03
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# A setup margin covers the estimate on the nets that repair changes (the first ECO round,
# without it, left one endpoint at -0.126 ns once extracted).
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
set_case_analysis 1 [get_ports $test_control_ports]
repair_timing -setup -max_utilization $repair_max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilisation
set_case_analysis 0 [get_ports $test_control_ports]

# Only new and resized cells move
# Cells that kept their master and place are locked while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net that touches a new, resized or moved cell
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt

# Detailed route of the changed nets, with fill and antennas as in the route stage
unset_dont_use sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_options [list -output_drc $reports/eco_drc.rpt -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1]
filler_placement $fill_cells
global_connect
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $reports/eco_antennas.txt
check_placement -verbose -report_file_name $reports/eco_place_check.rpt
save_stage 8_eco
