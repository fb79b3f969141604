# Legalising and routing again what an ECO step changed on a routed database

# Master, place and orientation of each cell, and the pins of each signal and clock net, as routed
proc routed_cells {} {
  set routed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $routed
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_nets {} {
  set routed_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set routed_pins [$net getName] [net_pins $net]
    }
  }
  return $routed_pins
}

proc unchanged {routed inst} {
  set name [$inst getName]
  return [expr {[dict exists $routed $name]
    && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Legalise the new, resized and moved cells with the others locked, then route again every net
# that touches such a cell or whose pins changed, with fill and antenna repair as in the route
# stage. A net whose pins change while its cells stay (a pin swap, or a buffer removed between two
# nets) is routed again too: the first ECO run on 5912d63 stopped in detailed routing with
# DRT-0206 on 16 such nets.
proc reroute_changes {routed routed_pins prefix reports} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $routed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed_nets {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [unchanged $routed $inst]} {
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
  set rewired_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed_nets $name]} {
      continue
    }
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
      dict set changed_nets $name $net
      incr rewired_nets
    }
  }
  puts "$prefix: $rewired_nets nets whose pins changed on unchanged cells"
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$prefix: $changed_cells cells changed, [dict size $changed_nets] nets to route again"

  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  global_route -congestion_iterations 50 -congestion_report_file $reports/${prefix}_congestion.rpt

  unset_dont_use sg13g2_antennanp
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set route_options [list -output_drc $reports/${prefix}_drc.rpt -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1]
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
  check_antennas -report_file $reports/${prefix}_antennas.txt
  check_placement -verbose -report_file_name $reports/${prefix}_place_check.rpt
}

# The sign-off command's extraction of each timing corner, from its parasitics folder
proc read_extraction {folder} {
  global timing_corners corner_names
  foreach role $timing_corners {
    set spef $folder/[dict get $corner_names $role].spef
    if {![file exists $spef]} {
      error "no parasitics for the $role corner ($spef)"
    }
    read_spef -corner $role $spef
  }
}
