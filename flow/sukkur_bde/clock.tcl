# Sukkur-BDE clock tree: root gates at the centre, the tree, and early taps for the macros
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set root_x [expr {($die_x0 + $die_x1) / 2.0}]
set root_y [expr {($die_y0 + $die_y1) / 2.0}]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Root gates and their enable registers
# Each gate goes on a circle around the root with its enable register just outside it, so that
# the ungated clock ends at the centre and every enable reaches its gate in a short wire.
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match u_clk_ctl.*u_gate_*.u_cell [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] < 14} {
  error "found [llength $root_gates] root clock gates in u_clk_ctl, expected 14"
}
set gate_radius 40.0
set step [expr {2.0 * acos(-1) / [llength $root_gates]}]
set angle 0.0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
  set x [expr {$root_x + $gate_radius * cos($angle)}]
  set y [expr {$root_y + $gate_radius * sin($angle)}]
  $gate setLocation [dbu $x] [dbu $y]
  set enable [driver_iterm [[$gate findITerm GATE] getNet]]
  if {$enable ne "" && [is_flop [$enable getInst]]} {
    set x [expr {$root_x + 1.6 * $gate_radius * cos($angle)}]
    set y [expr {$root_y + 1.6 * $gate_radius * sin($angle)}]
    [$enable getInst] setLocation [dbu $x] [dbu $y]
  }
  set angle [expr {$angle + $step}]
}
detailed_placement

# Macro clock pins leave their gated nets before the tree is built, so that the tree builder
# does not balance them with the registers. Each is tapped again from its gate's output below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [[driver_iterm [$iterm getNet]] getInst]
    if {[lsearch -exact $root_gates $gate] < 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is clocked by [$gate getName], not a root gate"
    }
    dict lappend macro_clock_pins $gate $iterm
    $iterm disconnect
  }
}

# Register side of the macros' gates
# A delay cell between each such gate and its registers makes the tree builder, which balances
# latency across gates, clock the gate that much earlier. The macro taps from the gate's output
# below then lead the registers by the delay cell plus the depth of the gate's register tree.
set macro_lead_cell sg13g2_dlygate4sd2_1
set lead_index 0
dict for {gate iterms} $macro_clock_pins {
  set net [[$gate findITerm GCLK] getNet]
  set lead [odb::dbInst_create $block [[ord::get_db] findMaster $macro_lead_cell] macro_lead_$lead_index]
  set lead_net [odb::dbNet_create $block macro_lead_clk_$lead_index]
  $lead_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $lead_net
    }
  }
  [$lead findITerm A] connect $net
  [$lead findITerm X] connect $lead_net
  $lead setLocation {*}[$gate getLocation]
  $lead setPlacementStatus PLACED
  incr lead_index
}
detailed_placement

# Tree of sg13g2_buf_4 at the kit's fanout limit of 8
# A buf_4 drives a cluster of eight registers or a 190 um segment within the slew limit, and its
# input is a fifth of a buf_16's. The builder picks its buffers by their maximum capacitance
# derated by sink_buffer_max_cap_derate, and at its default of 0.01 it took buf_16 for all 4,600
# tree and 500 delay buffers, which drew most of the clock power (clock_tree_1). It balances
# with the root buffer, so that is a buf_4 too. Dummy loads are left out.
# The tree's root nets get no non-default rule, since repair_timing can stop on them (ODB-0445).
set clock_root_buffer sg13g2_buf_4
set clock_buffers {sg13g2_buf_4}
set clock_cluster_size 8
set clock_cluster_diameter 60

# The builder counts the buffer distance in whole steps of 37.8 um, rounded down, so 200 um
# places a segment buffer every 189 um. It treats the synthesized clock gates below the root
# gates as macro sinks, and groups those by four unless told otherwise. Both settings shorten
# the trunks from the root gates to those gates, and with them the delay that every other
# branch is padded to (clock_power_3). Groups of eight gates spread over more than 200 um gave
# their clock pins slow edges.
set clock_buffer_distance 200
set clock_gate_cluster_diameter 200
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -sink_buffer_max_cap_derate 1.0 -dont_use_dummy_load \
  -apply_ndr none -repair_clock_nets

# Fanout split
# At this buffer distance the builder leaves the short branches of a compact register tree
# without a buffer, so its root buffer can drive 16 or 32 leaf buffers against the fanout limit.
# Such loads go behind one more buffer for each group of eight, grouped in columns by location.
# Those registers then come one buffer delay later than the builder balanced them.
proc clock_nets_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
        ([string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend found {*}[clock_nets_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

set split_index 0
foreach net [clock_nets_below [[$block findBTerm clk] getNet]] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lappend loads [list {*}[lmap value [$inst getLocation] {microns $value}] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $clock_cluster_size} {
    continue
  }
  set groups [expr {int(ceil(double([llength $loads]) / $clock_cluster_size))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set column_size [expr {int(ceil(double([llength $loads]) / $columns))}]
  set by_x [lsort -real -index 0 $loads]
  for {set start 0} {$start < [llength $by_x]} {incr start $column_size} {
    set column [lsort -real -index 1 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $clock_cluster_size} {
      set group [lrange $column $first [expr {$first + $clock_cluster_size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        lassign $load x y name
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $name]
      }
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell [lindex $clock_buffers 0] \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name clkbuf_split_$split_index -net_name clkbuf_split_${split_index}_clk
      incr split_index
    }
  }
}
puts "clock tree: $split_index buffers added below drivers over $clock_cluster_size loads"
detailed_placement

# Macro taps
# A chain of buffers runs from each gate's output straight to its macros' clock pins, one
# buffer every tap_step microns, so that the macros are clocked ahead of the register tree
# below the same gate.
set tap_step 400.0
set clock_tap_buffer sg13g2_buf_8
set tap_index 0
set tap_ends {}
dict for {gate iterms} $macro_clock_pins {
  set source [[$gate findITerm GCLK] getNet]
  set by_macro {}
  foreach iterm $iterms {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  dict for {macro pins} $by_macro {
    set sum_x 0.0
    set sum_y 0.0
    set names {}
    foreach iterm $pins {
      $iterm connect $source
      lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
      lappend names [$macro getName]/[[$iterm getMTerm] getName]
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]

    # Last buffer just off the pin edge, inside the halo's reach of the rows
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    set off [expr {$macro_halo + 2.0}]
    set end_y [expr {abs($pin_y - $my0) < abs($pin_y - $my1) ? $my0 - $off : $my1 + $off}]
    lassign [$gate getLocation] gx gy
    set gate_x [microns $gx]
    set gate_y [microns $gy]
    set length [expr {abs($pin_x - $gate_x) + abs($end_y - $gate_y)}]
    set stages [expr {max(1, int(ceil($length / $tap_step)))}]
    set loads [get_pins $names]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set fraction [expr {double($stage) / $stages}]
      set x [expr {$gate_x + $fraction * ($pin_x - $gate_x)}]
      set y [expr {$gate_y + $fraction * ($end_y - $gate_y)}]
      set name macro_tap_${tap_index}_$stage
      set buffer [insert_buffer -net [$source getName] -load_pins $loads -buffer_cell $clock_tap_buffer \
        -location [list $x $y] -buffer_name $name -net_name ${name}_clk]
      set loads [get_pins [get_full_name $buffer]/A]
      if {$stage == 1} {
        dict set tap_ends [$macro getName] [get_full_name $buffer]
      }
    }
    incr tap_index
  }
}
detailed_placement

# Ungated tree
# The tree builder makes the whole tree of its root buffer, and balances the ungated registers
# and the root gates against the gated trees with chains of it. Above the root gates and under
# the ungated clock gates, all of that toggles in every mode. So the tree buffers there are
# resized to the smallest that keeps every load within free_slew_limit, its dummy loads go,
# and each delay chain of free_chain_min or more is cut to its last buffer, with delay cells
# in front of it. The cells go in from the root down until the clock pins that each chain
# serves are back within free_tolerance of the mean arrival that the tree builder gave them at
# the slow corner. Resizing also delays the root gates that no chain serves, and every target
# moves by that much, so that the gated trees keep their balance.
set free_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set free_slew_limit 0.12e-9
set free_delay_cells {sg13g2_dlygate4sd3_1 0.57e-9 sg13g2_dlygate4sd2_1 0.30e-9 sg13g2_dlygate4sd1_1 0.20e-9 sg13g2_buf_2 0.09e-9}

# A delay cell alone gives a buf_8 or buf_16 a slow edge, so a buf_4 drives those
set free_driver sg13g2_buf_4
set free_chain_min 2
set free_tolerance 0.05e-9
unset_dont_use [dict keys $free_delay_cells]

proc is_root_gate {inst} {
  return [string match u_clk_ctl.*u_gate_*.u_cell [string map {\\ {}} [$inst getName]]]
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match *lgcp* $master] && ![is_root_gate $inst]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc insert_ahead {name cell} {
  global block
  set input [get_pins $name/A]
  set buffer [insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input -buffer_cell $cell \
    -location [lmap value [[$block findInst $name] getLocation] {microns $value}] -buffer_name free_delay -net_name free_delay_clk]
  return [get_full_name $buffer]
}

# Buffers of the ungated tree, through the ungated clock gates
set tree_buffers {}
set delay_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [set output [clock_output $inst]] eq "NULL"} {
      continue
    }
    switch -glob -- [$inst getName] {
      delaybuf_* {lappend delay_buffers $inst}
      clkbuf_* {lappend tree_buffers $inst}
    }
    lappend pending $output
  }
}

# Dummy loads of the tree builder on the ungated nets
set dummy_loads {}
foreach inst [concat $tree_buffers $delay_buffers] {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummy_loads [$iterm getInst]
    }
  }
}

# Delay chains, each from a delay buffer that no other one feeds alone
set chains {}
foreach inst $delay_buffers {
  set input [[$inst findITerm A] getNet]
  set driver [driver_iterm $input]
  if {$driver ne "" && [$driver getInst] in $delay_buffers && [sole_load $input] ne ""} {
    continue
  }
  set chain [list $inst]
  while {[set next [sole_load [[[lindex $chain end] findITerm X] getNet]]] in $delay_buffers} {
    lappend chain $next
  }
  if {[llength $chain] >= $free_chain_min} {
    dict set chains [[lindex $chain end] getName] [lmap buffer [lrange $chain 0 end-1] {$buffer getName}]
  }
}

# Clock pins that each chain serves, up to the next chain: registers and root gates
set served {}
foreach name [dict keys $chains] {
  set pins {}
  set pending [list [[[$block findInst $name] findITerm X] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $chains [$inst getName]]} {
        continue
      }
      if {[set output [clock_output $inst]] ne "NULL"} {
        lappend pending $output
      } elseif {[is_flop $inst] || [is_root_gate $inst]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  if {![llength $pins]} {
    set pins [get_pins $name/X]
  }
  dict set served $name $pins
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set free_targets {}
foreach name [dict keys $chains] {
  dict set free_targets $name [mean_arrival [dict get $served $name]]
}

# Root gates that no chain serves, which set the offset of every target after resizing
set unserved {}
foreach inst [$block getInsts] {
  if {[is_root_gate $inst] && [string match *lgcp* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    set found 0
    dict for {name pins} $served {
      if {[lsearch -exact $pins $pin] >= 0} {
        set found 1
      }
    }
    if {!$found} {
      lappend unserved $pin
    }
  }
}
set unserved_before [expr {[llength $unserved] ? [mean_arrival $unserved] : 0.0}]

foreach inst $dummy_loads {
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

# Resize from the smallest buffer up
foreach name [dict keys $chains] {
  lappend tree_buffers [$block findInst $name]
}
set smallest [[ord::get_db] findMaster [lindex $free_sizes 0]]
foreach inst $tree_buffers {
  $inst swapMaster $smallest
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set upsized 0
  foreach inst $tree_buffers {
    set size [lsearch -exact $free_sizes [[$inst getMaster] getName]]
    if {$size == [llength $free_sizes] - 1} {
      continue
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $free_slew_limit * 1e9} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $free_sizes [expr {$size + 1}]]]
        incr upsized
        break
      }
    }
  }
  if {!$upsized} {
    break
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set offset [expr {[llength $unserved] ? max(0.0, [mean_arrival $unserved] - $unserved_before) : 0.0}]
dict for {name target} $free_targets {
  dict set free_targets $name [expr {$target + $offset}]
}

# Cut, and the depth of each kept buffer below the others
set removed 0
set free_heads {}
set by_depth {}
set added 0
dict for {name cut} $chains {
  remove_buffers {*}$cut
  incr removed [llength $cut]
  if {[[[$block findInst $name] getMaster] getName] eq [lindex $free_sizes 0]} {
    dict set free_heads $name $name
  } else {
    dict set free_heads $name [insert_ahead $name $free_driver]
    incr added
  }
  set depth 0
  set inst [$block findInst $name]
  while {[set driver [driver_iterm [clock_input $inst]]] ne ""} {
    set inst [$driver getInst]
    if {[dict exists $chains [$inst getName]]} {
      incr depth
    }
  }
  dict lappend by_depth $depth $name
}

# Fill
estimate_parasitics -placement
foreach depth [lsort -integer [dict keys $by_depth]] {
  for {set round 0} {$round < 12} {incr round} {
    sta::worst_slack_cmd max
    set inserted 0
    foreach name [dict get $by_depth $depth] {
      set gap [expr {[dict get $free_targets $name] - [mean_arrival [dict get $served $name]]}]
      dict for {cell delay} $free_delay_cells {
        if {$delay <= $gap + $free_tolerance} {
          insert_ahead [dict get $free_heads $name] $cell
          incr inserted
          break
        }
      }
    }
    if {!$inserted} {
      break
    }
    incr added $inserted
    estimate_parasitics -placement
  }
}
sta::worst_slack_cmd max
set sizes {}
foreach inst $tree_buffers {
  dict incr sizes [[$inst getMaster] getName]
}
puts "ungated tree: [llength $tree_buffers] tree buffers resized to $sizes"
puts "ungated tree: $removed delay buffers in [dict size $chains] chains replaced by $added cells, [llength $dummy_loads] dummy loads removed"
puts [format "ungated tree: root gates without a chain %.3f ns later after resizing" [expr {$offset * 1e9}]]
dict for {name target} $free_targets {
  puts [format "ungated tree: %s serves %d clock pins at %.3f ns, target %.3f ns" $name \
    [llength [dict get $served $name]] [expr {[mean_arrival [dict get $served $name]] * 1e9}] [expr {$target * 1e9}]]
}

# Macro lead trimmed to its target at the slow corner
# The lead cell above gives more than the target, by an amount that depends on each gate's tree,
# so delay cells go in ahead of each tap's last buffer until its macro is within the tolerance.
set macro_lead_target 1.0e-9
set macro_lead_tolerance 0.15e-9
set trim_cell sg13g2_dlygate4sd1_1
unset_dont_use $trim_cell
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] - - register_means
set register_mean [dict get $register_means slow]
for {set round 0} {$round < 8} {incr round} {
  sta::worst_slack_cmd max
  set trimmed 0
  dict for {macro last} $tap_ends {
    set pin [get_pins $macro/A_CLK]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    if {$register_mean - $arrival > $macro_lead_target + $macro_lead_tolerance} {
      set input [get_pins $last/A]
      insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input -buffer_cell $trim_cell \
        -location [lmap value [[$block findInst $last] getLocation] {microns $value}] -buffer_name macro_trim -net_name macro_trim_clk
      incr trimmed
    }
  }
  if {!$trimmed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
