# Clock nets over the load limit, for the closing and setup stages
#
# The kit's Liberty allows 0.3 pF on the output of a clock gate or a buffer, and sign-off counts
# it on clock nets too, which repair_design leaves alone. split_clock_loads reads each net driven
# by a clock gate, or by a buffer on a clock net, at every corner of the session; one whose load
# lies over the limit (pF) gets a copy of its driver, with every input on the same nets, and the
# copy takes the eastern half of the loads, antenna diodes left on the net. Both halves stay
# below the same nets, and a gate copy keeps its enable. The copies are placed halfway between
# the driver and their loads, for the stage's legalisation. It returns the number of nets split;
# the caller reads the parasitics again before the timer is used.
proc split_clock_loads {limit prefix} {
  global clock_gate_cell
  set block [ord::get_db_block]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {CLOCK SIGNAL}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ne $clock_gate_cell && !([string match sg13g2_buf_* $master] && [$net getSigType] eq "CLOCK")} {
      continue
    }
    set sta_net [[sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"] net]
    set load 0.0
    foreach scene [sta::scenes] {
      set load [expr {max($load, 1e12 * [$sta_net capacitance $scene max])}]
    }
    if {$load > $limit} {
      lappend over [list $net $driver $load]
    }
  }
  set splits 0
  foreach entry $over {
    lassign $entry net driver load
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      puts [format "%s: %s drives %.3f pF on one load, left as it is" $prefix [$inst getName] $load]
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}_clock_copy_$splits]
    set copy_net [odb::dbNet_create $block ${prefix}_clock_copy_${splits}_clk]
    $copy_net setSigType [$net getSigType]
    foreach iterm [$inst getITerms] {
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
    lassign [$inst getLocation] bx by
    $copy setLocation [expr {($bx + round($sum_x / [llength $east])) / 2}] [expr {($by + round($sum_y / [llength $east])) / 2}]
    $copy setPlacementStatus PLACED
    puts [format "%s: %s drives %.3f pF on %d loads; copy %s takes the eastern %d" $prefix [$inst getName] $load \
      [llength $loads] [$copy getName] [llength $east]]
    incr splits
  }
  puts "$prefix: $splits clock nets over $limit pF split"
  return $splits
}
