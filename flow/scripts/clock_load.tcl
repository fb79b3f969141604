# Clock nets over the load limit of their small drivers, for the closing and setup stages
#
# The kit's Liberty allows 0.3 pF on the output of the clock gate, sg13g2_buf_1 and the delay
# cells (0.6 pF and more on the larger buffers), and sign-off counts it on clock nets too, which
# repair_design leaves alone. split_clock_loads reads each net driven by a clock gate, or by one
# of those small cells on a clock net, at every corner of the session; one whose load
# lies over the limit (pF) gets a copy of its driver, with every input on the same nets, and the
# copy takes the eastern half of the loads, antenna diodes left on the net. Both halves stay
# below the same nets, and a gate copy keeps its enable. A net with one load (a gate that feeds
# the first buffer of its branch over a long wire) gets an sg13g2_buf_8 halfway along instead,
# which takes the far half of the wire off the driver. The branch then arrives earlier, since the
# small driver no longer carries the whole wire (1.73 ns at the slow corner on route_15's
# _329782_), and the later stages mend the hold misses that this makes. New cells are placed for the
# stage's legalisation. It returns the number of nets changed; the caller reads the parasitics
# again before the timer is used.
set ::clock_load_small_drivers {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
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
    if {$master ne $clock_gate_cell && !($master in $::clock_load_small_drivers && [$net getSigType] eq "CLOCK")} {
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
  set buffers 0
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach entry $over {
    lassign $entry net driver load
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1} {
      # One load at the end of a long wire: a buffer halfway takes the far half of the wire
      set far [lindex $loads 0]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_clock_mid_$buffers]
      set far_net [odb::dbNet_create $block ${prefix}_clock_mid_${buffers}_clk]
      $far_net setSigType [$net getSigType]
      $far disconnect
      $far connect $far_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      lassign [$driver getAvgXY] - dx dy
      lassign [$far getAvgXY] - fx fy
      $buffer setLocation [expr {round(($dx + $fx) / 2.0)}] [expr {round(($dy + $fy) / 2.0)}]
      $buffer setPlacementStatus PLACED
      puts [format "%s: %s drives %.3f pF on one load; buffer %s halfway to %s/%s" $prefix [$inst getName] $load \
        [$buffer getName] [[$far getInst] getName] [[$far getMTerm] getName]]
      incr buffers
      continue
    }
    if {[llength $loads] == 0} {
      error "$prefix: [$inst getName] drives [format %.3f $load] pF and no load"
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
  puts "$prefix: $splits clock nets over $limit pF split, $buffers buffered halfway"
  return [expr {$splits + $buffers}]
}
