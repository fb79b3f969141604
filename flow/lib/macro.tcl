# Macro lookup, placement by facing and floorplan checks

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Edge of the master that holds every signal pin, from its LEF geometry
proc macro_pin_edge {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          dict incr edges bottom
        } elseif {[$box yMax] == $height} {
          dict incr edges top
        } elseif {[$box xMin] == 0} {
          dict incr edges left
        } elseif {[$box xMax] == $width} {
          dict incr edges right
        } else {
          dict incr edges inside
        }
      }
    }
  }
  if {[dict size $edges] != 1 || [dict exists $edges inside]} {
    error "[$master getName] has signal pins on more than one edge: $edges"
  }
  return [lindex [dict keys $edges] 0]
}

# Orientation that turns the master's pin edge to the given side of the die
proc macro_orientation {master facing} {
  set edge [macro_pin_edge $master]
  set table {
    bottom {south R0 north MX}
    top {north R0 south MX}
    left {west R0 east MY}
    right {east R0 west MY}
  }
  set choices [dict get $table $edge]
  if {![dict exists $choices $facing]} {
    error "[$master getName] has its pins on the $edge edge and cannot face $facing without rotation"
  }
  return [dict get $choices $facing]
}

# Instances of a master by the index in their top-level name, such as u_ring3
proc find_macros {master_name prefix count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp "^${prefix}(\\d+)\[./\]" [$inst getName] -> index]} {
      error "macro [$inst getName] of $master_name does not start with $prefix<index>"
    }
    dict set found $index $inst
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      error "no instance ${prefix}$index of $master_name"
    }
  }
  if {[dict size $found] != $count} {
    error "expected $count instances of $master_name, found [dict size $found]"
  }
  return $found
}

# Lower-left corner in microns, snapped down to the site grid from the core origin
proc place_macro_facing {inst x y facing} {
  global site_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set origin_x [microns [$core xMin]]
  set origin_y [microns [$core yMin]]
  set x [expr {$origin_x + floor(($x - $origin_x) / $site_width + 1e-6) * $site_width}]
  set y [expr {$origin_y + floor(($y - $origin_y) / $row_height + 1e-6) * $row_height}]
  set orientation [macro_orientation [$inst getMaster] $facing]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbStringProperty_create $inst facing $facing
}

# Side that the floorplan turned the macro's pins to, kept in the database
proc intended_facing {inst} {
  set property [odb::dbStringProperty_find $inst facing]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Side of the placed instance that its signal pins face
proc placed_facing {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2.0}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2.0}]
    incr pins
  }
  set dx [expr {($sum_x / $pins - ($x0 + $x1) / 2.0) / ($x1 - $x0)}]
  set dy [expr {($sum_y / $pins - ($y0 + $y1) / 2.0) / ($y1 - $y0)}]
  if {abs($dy) >= abs($dx)} {
    return [expr {$dy > 0 ? "north" : "south"}]
  }
  return [expr {$dx > 0 ? "east" : "west"}]
}

# Every macro is placed and fixed inside the core, on the site grid, apart from the others and
# from the rows, and faces its side. Returns the faults.
proc macro_faults {} {
  global site_width row_height
  set block [ord::get_db_block]
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
      lappend errors "$name ($x0 $y0 $x1 $y1) does not fit in the core ($cx0 $cy0 $cx1 $cy1)"
    }
    set steps_x [expr {($x0 - $cx0) / $site_width}]
    set steps_y [expr {($y0 - $cy0) / $row_height}]
    if {abs($steps_x - round($steps_x)) > 1e-6 || abs($steps_y - round($steps_y)) > 1e-6} {
      lappend errors "$name at ($x0 $y0) is off the site grid"
    }
    set facing [intended_facing $inst]
    if {$facing eq ""} {
      lappend errors "$name has no side to face"
    } elseif {[placed_facing $inst] ne $facing} {
      lappend errors "$name faces [placed_facing $inst], not $facing"
    }
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
      if {$rx0 < $x1 && $x0 < $rx1 && $ry0 < $y1 && $y0 < $ry1} {
        lappend errors "$name covers row [$row getName]"
        break
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box_microns [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      lassign [box_microns [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $errors
}

proc check_macros {} {
  set errors [macro_faults]
  if {[llength $errors]} {
    error "floorplan check failed:\n[join $errors \n]"
  }
}

# Soft blockage over each gap narrower than the limit between two macros, or a macro and the core edge
proc block_narrow_gaps {limit} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  lassign [box_microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  set gaps {}
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 > $y0 && $bx0 >= $ax1 && $bx0 - $ax1 < $limit && $bx0 > $ax1} {
        lappend gaps [list $ax1 $y0 $bx0 $y1]
      }
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 < $limit && $by0 > $ay1} {
        lappend gaps [list $x0 $ay1 $x1 $by0]
      }
    }
    if {$ax0 > $cx0 && $ax0 - $cx0 < $limit} {
      lappend gaps [list $cx0 $ay0 $ax0 $ay1]
    }
    if {$ax1 < $cx1 && $cx1 - $ax1 < $limit} {
      lappend gaps [list $ax1 $ay0 $cx1 $ay1]
    }
    if {$ay0 > $cy0 && $ay0 - $cy0 < $limit} {
      lappend gaps [list $ax0 $cy0 $ax1 $ay0]
    }
    if {$ay1 < $cy1 && $cy1 - $ay1 < $limit} {
      lappend gaps [list $ax0 $ay1 $ax1 $cy1]
    }
  }
  foreach gap $gaps {
    create_blockage -region $gap -soft
  }
  return $gaps
}
