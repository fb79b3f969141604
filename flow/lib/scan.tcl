# Scan chain stitching by location

# Clock port that reaches a register's clock pin through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "clock pin of [[$iterm getInst] getName] is not connected"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      *lgcp* {set net [[$inst findITerm CLK] getNet]}
      sg13g2_buf* - sg13g2_inv* {set net [[$inst findITerm A] getNet]}
      default {error "clock of [[$iterm getInst] getName] passes through $master"}
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# 1 when a register sits below a root clock gate that also clocks macros. Such a gate's register
# tree hangs behind the macro lead cell that the clock stage adds, so these registers are clocked
# about 1 ns after the rest at the slow corner.
proc behind_macro_gate {iterm} {
  set net [$iterm getNet]
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set root $inst
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  if {$root eq ""} {
    return 0
  }
  foreach load [[[$root findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Chains of each clock, cut from one serpentine order of the registers over bands of the core.
# Registers behind a macro gate come first and the others after them, so that a chain crosses
# between the two branches only once, from the late branch to the early one, where shift hold
# gains the skew instead of losing it. A synchroniser's first stage is always followed by its own
# second stage, so that the chain adds no load to it.
proc stitch_scan_chains {chains band report_file} {
  global scan_flop_cell synchroniser_first
  set block [ord::get_db_block]
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0
  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell} {
      continue
    }
    set port [clock_source [$inst findITerm CLK]]
    if {![dict exists $chains $port]} {
      error "register [$inst getName] is clocked from $port, which has no chain"
    }
    dict lappend domains $port $inst
  }

  # Second stages by connection, since they take the name of the synchroniser's output
  set partners {}
  set seconds {}
  foreach inst [$block getInsts] {
    if {![string match $synchroniser_first [$inst getName]]} {
      continue
    }
    set found {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq $scan_flop_cell} {
        lappend found [$iterm getInst]
      }
    }
    if {[llength $found] != 1} {
      error "synchroniser stage [$inst getName] feeds [llength $found] registers, not one second stage"
    }
    dict set partners [$inst getName] [lindex $found 0]
    dict set seconds [[lindex $found 0] getName] 1
  }

  set out [open $report_file w]
  puts $out [format "%-6s %-6s %7s  %s" chain clock length "first and last register"]
  foreach port [dict keys $chains] {
    set indices [dict get $chains $port]
    set keyed {}
    foreach inst [dict get $domains $port] {
      if {[dict exists $seconds [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {int(([microns $y] - $core_y0) / $band)}]
      set along [expr {$row % 2 ? -[microns $x] : [microns $x]}]
      set branch [expr {[behind_macro_gate [$inst findITerm CLK]] ? 0 : 1}]
      lappend keyed [list $branch $row $along $inst]
    }
    set late [llength [lsearch -all -exact -index 0 $keyed 0]]
    puts $out "# $port: $late registers behind macro gates first, [expr {[llength $keyed] - $late}] others after them"
    set units {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
      set inst [lindex $entry 3]
      set name [$inst getName]
      if {[dict exists $partners $name]} {
        lappend units [list $inst [dict get $partners $name]]
      } else {
        lappend units [list $inst]
      }
    }

    set total 0
    foreach unit $units {
      incr total [llength $unit]
    }
    if {$total != [llength [dict get $domains $port]]} {
      error "[expr {[llength [dict get $domains $port]] - $total}] second stages on $port have their first stage on another clock"
    }
    set count [llength $indices]
    set position 0
    set done 0
    foreach index $indices {
      incr position
      set target [expr {round(double($total) * $position / $count)}]
      set chain {}
      while {$done < $target && [llength $units]} {
        set unit [lindex $units 0]
        set units [lrange $units 1 end]
        lappend chain {*}$unit
        incr done [llength $unit]
      }
      if {![llength $chain]} {
        error "scan chain $index on $port is empty"
      }
      connect_scan_chain $index $chain
      puts $out [format "%-6d %-6s %7d  %s %s" $index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $out
}

# scan_in to the first register, each Q to the next SCD, and the last Q through a buffer to scan_out,
# whose tie cell goes
proc connect_scan_chain {index chain} {
  global scan_input_port scan_output_port scan_buffer_cell
  set block [ord::get_db_block]
  set input [$block findBTerm "$scan_input_port\[$index\]"]
  set output [$block findBTerm "$scan_output_port\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "no scan ports for chain $index"
  }
  set previous [$input getNet]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        error "$scan_output_port\[$index\] is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  set master [[ord::get_db] findMaster $scan_buffer_cell]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
}
