# Utilisation and clock insertion delay of a database, at the slow corner
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)

if {![info exists ::env(UTIL_DB)] || ![file exists $::env(UTIL_DB)]} {
  puts "UTIL CHECK FAILED: no database '[expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : ""}]'"
  exit 1
}
set tree_required [expr {[info exists ::env(UTIL_TREE)] ? $::env(UTIL_TREE) : 1}]
set failures {}

# Band
# The core is sized for 53% at the floorplan, within one point. Placement, repair and the tree only
# add cells, and we keep the routed design under 65% so that the channels beside the macros can route.
set lowest_pct [expr {100.0 * $core_utilisation - 1.0}]
set highest_pct 65.0

set_thread_count $threads
if {[file extension $::env(UTIL_DB)] eq ".def"} {
  read_kit
  read_def $::env(UTIL_DB)
} else {
  read_libraries
  read_db $::env(UTIL_DB)
}
set block [ord::get_db_block]

# Utilisation as sign-off counts it: cells, taps and macros over the core, without fill and decap
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "database          %s" $::env(UTIL_DB)]
puts [format "cells             %d" $cells]
puts [format "cell_area_um2     %.0f" $cell_area]
puts [format "macro_area_um2    %.0f" $macro_area]
puts [format "core_area_um2     %.0f" $core_area]
puts [format "utilisation_pct   %.2f (band %.0f to %.0f)" $utilisation $lowest_pct $highest_pct]
if {$utilisation < $lowest_pct || $utilisation > $highest_pct} {
  lappend failures [format "utilisation %.2f%% is outside %.0f to %.0f%%" $utilisation $lowest_pct $highest_pct]
}

# Clock network of a port, through buffers, inverters, delay cells and clock gates to its sinks
proc clock_network {port} {
  set block [ord::get_db_block]
  set buffers 0
  set widest 0
  set registers {}
  set macros {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend macros "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match *lgcp* $name]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $buffers $widest $registers $macros]
}

# Rising-edge arrival at each pin, in ns after the clock's edge. Arrivals exist only once a
# timing query has run.
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $pins {
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      continue
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

proc mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc spread {label times} {
  if {![llength $times]} {
    return [format "  %-10s none" $label]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "  %-10s %6d pins  insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" $label [llength $times] $low $high [mean $times] [expr {$high - $low}]]
}

# Clocks propagate once a tree drives the clock port, as the SDC arranges
set ::clock_tree_built [expr {[lindex [clock_network clk] 0] > 0}]
read_sdc $::env(SDC_FILE)
apply_timing_settings
if {[info exists ::env(UTIL_SPEF)] && $::env(UTIL_SPEF) ne ""} {
  read_spef $::env(UTIL_SPEF)
} else {
  estimate_parasitics -placement
}

foreach clock {clk hclk} {
  lassign [clock_network $clock] buffers widest registers macros
  puts [format "clock %-5s buffers %d, largest fanout %d, %d register and %d macro clock pins" $clock $buffers $widest [llength $registers] [llength $macros]]
  if {$buffers == 0} {
    puts "  no clock tree"
    if {$tree_required} {
      lappend failures "$clock has no clock tree"
    }
    continue
  }
  set_propagated_clock [get_clocks $clock]
  set register_times [arrivals $registers]
  set macro_times [arrivals $macros]
  puts [spread registers $register_times]
  puts [spread macros $macro_times]
  if {[llength $register_times] && [llength $macro_times]} {
    puts [format "  macro clock pins ahead of the registers by %.3f ns on average" [expr {[mean $register_times] - [mean $macro_times]}]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "UTIL CHECK FAILED: [llength $failures] of the figures out of bounds"
  exit 1
}
puts "UTIL CHECK PASSED"
