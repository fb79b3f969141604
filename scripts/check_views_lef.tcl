# Outline, pins and obstructions of the block's abstract, read with the kit's technology LEF
set design $::env(VIEWS_DESIGN)
set tech_lef $::env(VIEWS_TECH_LEF)
set lef $::env(VIEWS_LEF)
set netlist $::env(VIEWS_NETLIST)
set taps_config $::env(VIEWS_TAPS_CONFIG)
set report_file $::env(VIEWS_PIN_REPORT)
foreach path [list $tech_lef $lef $netlist $taps_config] {
  if {![file exists $path]} {
    puts "VIEW CHECK FAILED: $path does not exist"
    exit 1
  }
}

# Plan
# The outline is the one fixed at RTL freeze. Pins on the west and east edges are horizontal
# and those on the south edge vertical.
set outline_um {3311.28 1655.64}
set core_margin_y 7.56
set pin_sides {
  west  {west_*}
  east  {east_*}
  south {ahb_* test_mode scan_* mbist_* clk hclk rst_n hresetn}
}
set side_layers {west Metal3 east Metal3 south Metal2}
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set passed 0
set failed 0
proc report_item {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc planned_side {name} {
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "VIEW CHECK FAILED: $lef has no macro $design"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set width [$master getWidth]
set height [$master getHeight]

# Outline
set size_um [list [format %.2f [um $width]] [format %.2f [um $height]]]
report_item outline [expr {$size_um eq $outline_um}] "[join $size_um { x }] um (frozen [join $outline_um { x }] um)"

# Ports of the netlist
set ports {}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $source

# Signal pins on their edges and layers
set pins {}
set shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $ports $name]} {
    report_item pins/$name 0 "in the abstract but not a port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $ports $name]} {
    report_item pins/$name 0 "$direction in the abstract, [dict get $ports $name] in the netlist"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    report_item pins/$name 0 "[llength $boxes] shapes, where one is planned"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box xMin] == 0} {lappend edges west}
  if {[$box xMax] == $width} {lappend edges east}
  if {[$box yMin] == 0} {lappend edges south}
  if {[$box yMax] == $height} {lappend edges north}
  set side [planned_side $name]
  set planned_layer [dict get $side_layers $side]
  if {$edges ne [list $side] || $layer ne $planned_layer} {
    report_item pins/$name 0 [format "on %s %s at (%.2f, %.2f), planned on the %s edge on %s" \
      [expr {[llength $edges] ? "the [join $edges { and }] edge" : "no edge"}] $layer \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $side $planned_layer]
    continue
  }
  set along [expr {$side eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $side $layer [um $along]]
  dict set shapes $side [format "%.2fx%.2f" [um [$box getDX]] [um [$box getDY]]]
}
foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} {
    report_item pins/$name 0 "a port of the netlist with no pin in the abstract"
  }
}

# Each bus kept together in bit order along its edge
set buses {}
dict for {name pin} $pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [lindex $pin 2]]
  }
}
dict for {bus bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  set ascending [expr {$positions eq [lsort -real $positions]}]
  set descending [expr {$positions eq [lsort -real -decreasing $positions]}]
  if {!$ascending && !$descending} {
    report_item order/$bus 0 "bits out of order along the edge"
  }
}

# Pins by edge
set report [open $report_file w]
puts $report [format "%-6s %-7s %5s %10s %10s %9s %9s %11s" edge layer pins from_um to_um pitch_um widest_um shape_um]
foreach side {west east south} {
  set along {}
  dict for {name pin} $pins {
    if {[lindex $pin 0] eq $side} {
      lappend along [lindex $pin 2]
    }
  }
  set along [lsort -real $along]
  if {![llength $along]} {
    report_item edges/$side 0 "no pin on the $side edge"
    continue
  }
  set gaps {}
  for {set index 1} {$index < [llength $along]} {incr index} {
    lappend gaps [expr {[lindex $along $index] - [lindex $along [expr {$index - 1}]]}]
  }
  set pitch [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0.0}]
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0.0}]
  set layer [dict get $side_layers $side]
  puts $report [format "%-6s %-7s %5d %10.2f %10.2f %9.2f %9.2f %11s" $side $layer [llength $along] \
    [lindex $along 0] [lindex $along end] $pitch $widest [dict get $shapes $side]]
  report_item edges/$side 1 [format "%d pins on %s from %.2f to %.2f um, pitch %.2f um" \
    [llength $along] $layer [lindex $along 0] [lindex $along end] $pitch]
}

# Order along each edge, from its lower coordinate, with buses by their end bits
puts $report ""
puts $report [format "%-6s %-18s %10s %10s" edge group from_um to_um]
foreach side {west east south} {
  set groups {}
  dict for {name pin} $pins {
    if {[lindex $pin 0] ne $side} {
      continue
    }
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group [list $name [lindex $pin 2]]
  }
  set rows {}
  dict for {group members} $groups {
    set members [lsort -real -index 1 $members]
    set first [lindex $members 0]
    set last [lindex $members end]
    set label $group
    if {[llength $members] > 1} {
      regexp {\[(\d+)\]$} [lindex $first 0] -> low_bit
      regexp {\[(\d+)\]$} [lindex $last 0] -> high_bit
      set label "$group\[$low_bit:$high_bit\]"
    }
    lappend rows [list $label [lindex $first 1] [lindex $last 1]]
  }
  foreach row [lsort -real -index 1 $rows] {
    puts $report [format "%-6s %-18s %10.2f %10.2f" $side {*}$row]
  }
}

# Supply pins at the sign-off command's taps
set taps {}
set config [open $taps_config]
set rail ""
while {[gets $config line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} {
    continue
  }
  if {$rail ne "" && [regexp {\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]} $line -> layer x y]} {
    dict lappend taps $rail [list $layer [format %.2f $x] [format %.2f $y]]
  } elseif {[string match {]*} $line]} {
    set rail ""
  }
}
close $config
puts $report ""
puts $report [format "%-5s %-9s %10s %10s %9s" rail layer x_um y_um size_um]
# Each tap must lie on a pin of its rail that reaches the die edge, where the chip's strap meets it
foreach rail {VDD VSS} {
  set boxes {}
  set mterm [$master findMTerm $rail]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $report [format "%-5s %-9s %10.2f %10.2f %9.2f" $rail [[$box getTechLayer] getName] $x $y [um [$box getDX]]]
      }
    }
  }
  set planned [expr {[dict exists $taps $rail] ? [dict get $taps $rail] : {}}]
  set matched 0
  foreach tap $planned {
    lassign $tap layer x y
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq $layer
          && [um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]
          && ([$box yMin] <= 0 || [$box yMax] >= $height)} {
        incr matched
        break
      }
    }
  }
  report_item supply/$rail [expr {[llength $planned] == 6 && [llength $boxes] == 6 && $matched == 6}] \
    "[llength $boxes] pins in the abstract, $matched of [llength $planned] taps in $taps_config on a pin that reaches the die edge"
}

# Obstructions
puts $report ""
puts $report [format "%-9s %10s %10s %10s %10s" layer x0_um y0_um x1_um y1_um]
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructed $layer $box
  puts $report [format "%-9s %10.2f %10.2f %10.2f %10.2f" $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
foreach layer $blocked_layers {
  set covered 0
  if {[dict exists $obstructed $layer]} {
    foreach box [dict get $obstructed $layer] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [um [$box yMax]] >= [um $height] - $core_margin_y} {
        set covered 1
      }
    }
  }
  report_item obstructions/$layer $covered "one obstruction over the outline, less at most the top margin"
}

puts "$passed passed, $failed failed, pins by edge in $report_file"
if {$failed} {
  puts "VIEW CHECK FAILED: $failed items of the abstract $lef"
  exit 1
}
