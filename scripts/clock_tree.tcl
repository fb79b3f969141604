# Clock tree of clk by level and by kind: cells by size and fanout, wire and pin load
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)

foreach name {TREE_DB TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK TREE REPORT FAILED: set $name"
    exit 1
  }
}
if {![file exists $::env(TREE_DB)]} {
  puts "CLOCK TREE REPORT FAILED: no database $::env(TREE_DB)"
  exit 1
}
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "CLOCK TREE REPORT FAILED: no parasitics $spef"
  exit 1
}

set timing_corners slow
read_libraries
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_timing_settings
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Kind of each clock cell, from the names that the tree builder and clock.tcl give
proc cell_kind {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match u_clk_ctl.*u_gate_*.u_cell $name]} {
    return root_gate
  }
  if {[string match *lgcp* $master] || [string match *slgcp* $master]} {
    return synth_gate
  }
  foreach {pattern kind} {clkbuf_* tree delaybuf_* delay clkload* dummy macro_tap_* macro_tap macro_lead_* macro_tap
                          macro_trim* macro_tap free_delay* delay_cell split* tree hold_* hold rebuffer* repair} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]]}]
}

proc hpwl {net} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [$box xMin]; set y [$box yMin]
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
  }
  return [expr {$x1 < $x0 ? 0.0 : [microns [expr {$x1 - $x0 + $y1 - $y0}]]}]
}

# Walk from the clock port, one level per clock cell
set levels {}
set nets [list [list [[$block findBTerm clk] getNet] 0 port]]
set seen {}
foreach name {cells level_cells fanouts level_nets level_wire level_pins level_hpwl level_sinks kind_wire kind_pins kind_nets} {
  set $name {}
}
# Driver-to-load segments for the picture
set segments ""
if {[info exists ::env(TREE_SEGMENTS)] && $::env(TREE_SEGMENTS) ne ""} {
  set segments [open $::env(TREE_SEGMENTS) w]
  lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  puts $segments "die $die_x0 $die_y0 $die_x1 $die_y1"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $segments "macro [box_microns [$inst getBBox]]"
    }
  }
}

while {[llength $nets]} {
  lassign [lindex $nets 0] net level driver_kind
  set nets [lrange $nets 1 end]
  set sta_net [sta::find_net [$net getName]]
  set wire_cap 0.0
  set pin_cap 0.0
  if {$sta_net ne "NULL" && $sta_net ne ""} {
    set wire_cap [$sta_net wire_capacitance $scene max]
    set pin_cap [$sta_net pin_capacitance $scene max]
  }
  set sinks 0
  set loads 0
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [lmap value [lrange [$iterm getAvgXY] 1 2] {microns $value}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {$segments ne "" && $source ne ""} {
      puts $segments "$level [lindex $driver_kind 0] $source [lmap value [lrange [$iterm getAvgXY] 1 2] {microns $value}]"
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_sink $inst]} {
      incr sinks
      continue
    }
    set kind [cell_kind $inst]
    set master [[$inst getMaster] getName]
    set output [output_net $inst]
    set fanout 0
    if {$output ne "NULL"} {
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          incr fanout
        }
      }
      lappend nets [list $output [expr {$level + 1}] $kind]
    }
    dict incr cells [list [expr {$level + 1}] $kind $master]
    dict lappend level_cells [expr {$level + 1}] [$inst getName]
    dict incr fanouts [list $kind $master $fanout]
  }
  dict incr level_nets $level
  dict set level_wire $level [expr {([dict exists $level_wire $level] ? [dict get $level_wire $level] : 0.0) + $wire_cap}]
  dict set level_pins $level [expr {([dict exists $level_pins $level] ? [dict get $level_pins $level] : 0.0) + $pin_cap}]
  dict set level_hpwl $level [expr {([dict exists $level_hpwl $level] ? [dict get $level_hpwl $level] : 0.0) + [hpwl $net]}]
  dict set level_sinks $level [expr {([dict exists $level_sinks $level] ? [dict get $level_sinks $level] : 0) + $sinks}]
  dict set kind_wire $driver_kind [expr {([dict exists $kind_wire $driver_kind] ? [dict get $kind_wire $driver_kind] : 0.0) + $wire_cap}]
  dict set kind_pins $driver_kind [expr {([dict exists $kind_pins $driver_kind] ? [dict get $kind_pins $driver_kind] : 0.0) + $pin_cap}]
  dict incr kind_nets $driver_kind
}

if {$segments ne ""} {
  close $segments
}

# Power of each level's cells, their output nets included, with a run's activity
set level_power {}
set saif [expr {[info exists ::env(TREE_SAIF)] ? $::env(TREE_SAIF) : ""}]
if {$saif ne ""} {
  if {![file exists $saif]} {
    puts "CLOCK TREE REPORT FAILED: no activity $saif"
    exit 1
  }
  read_saif -scope power_activity/bench/dut $saif
  dict for {level names} $level_cells {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
    }
    dict set level_power $level $sum
  }
}

set out [open $::env(TREE_REPORT) w]
puts $out "Clock tree of clk in [file tail $::env(TREE_DB)], [expr {$spef eq "" ? "placement estimate" : "parasitics [file tail $spef]"}], slow corner"
puts $out ""
puts $out "Nets by level (level n is driven by a cell of level n, the port is level 0)"
puts $out [format "%5s %6s %12s %12s %11s %7s %10s" level nets wire_pF pins_pF hpwl_um sinks cells_mW]
foreach level [lsort -integer [dict keys $level_nets]] {
  set power [expr {[dict exists $level_power $level] ? [format %.3f [expr {[dict get $level_power $level] * 1e3}]] : "-"}]
  puts $out [format "%5d %6d %12.3f %12.3f %11.0f %7d %10s" $level [dict get $level_nets $level] \
    [expr {[dict get $level_wire $level] * 1e12}] [expr {[dict get $level_pins $level] * 1e12}] \
    [dict get $level_hpwl $level] [dict get $level_sinks $level] $power]
}
if {$saif ne ""} {
  puts $out "cells_mW: the clock cells that drive the level's nets, those nets included, activity [file tail $saif]"
}
puts $out ""
puts $out "Nets by the kind of their driver"
puts $out [format "%-11s %6s %12s %12s" kind nets wire_pF pins_pF]
foreach kind [lsort [dict keys $kind_nets]] {
  puts $out [format "%-11s %6d %12.3f %12.3f" $kind [dict get $kind_nets $kind] \
    [expr {[dict get $kind_wire $kind] * 1e12}] [expr {[dict get $kind_pins $kind] * 1e12}]]
}
puts $out ""
puts $out "Cells by level, kind and size"
puts $out [format "%5s %-11s %-24s %6s" level kind cell count]
foreach key [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [string compare [lrange $a 1 end] [lrange $b 1 end]]
  }}} [dict keys $cells]] {
  puts $out [format "%5d %-11s %-24s %6d" {*}$key [dict get $cells $key]]
}
puts $out ""
puts $out "Cells by kind, size and fanout"
puts $out [format "%-11s %-24s %6s %6s" kind cell fanout count]
foreach key [lsort [dict keys $fanouts]] {
  puts $out [format "%-11s %-24s %6d %6d" {*}$key [dict get $fanouts $key]]
}
set totals {}
dict for {key count} $cells {
  dict incr totals [lrange $key 1 2] $count
}
puts $out ""
puts $out "Cells by kind and size"
foreach key [lsort [dict keys $totals]] {
  puts $out [format "%-11s %-24s %6d" {*}$key [dict get $totals $key]]
}
close $out
puts "clock tree report: $::env(TREE_REPORT)"
