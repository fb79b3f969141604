# Power grid stage
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
open_stage $build/2_floorplan.odb
set block [ord::get_db_block]

# Supply pins of cells and SRAMs; VDDARRAY joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: rails, TopMetal1 north to south, TopMetal2 along the north and south edges
# Metal5 straps over the rows would block the rails' via stacks to TopMetal1 for about 8 um on either side (PDN-0178), so Metal5 is used only across the macros.
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set edge_pair [expr {2 * $edge_strap_width + $edge_strap_spacing}]
set edge_pitch [expr {$core_y1 - $core_y0 - 2 * $edge_strap_offset - $edge_pair}]
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $north_south_strap_width -spacing $north_south_strap_width \
  -pitch $north_south_strap_pitch -offset [expr {$north_south_strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_strap_width -spacing $edge_strap_spacing \
  -pitch $edge_pitch -offset $edge_strap_offset -number_of_straps 2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across each macro, crossing its Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply taps
# Each rail has three taps on the north edge and three on the south, VDD at one sixth, one half
# and five sixths of the die width and VSS tap_stagger to the west of each, so that the chip's
# straps of the two rails never meet. A tap is a TopMetal2 pin of the strap's width that runs
# from its edge strap to the die edge. The outer strap of each edge has a gap at each of the
# inner rail's taps, through which the inner rail's pin passes, and the fill keeps off every pin.
set tap_stagger 40.0
set tap_half [expr {$edge_strap_width / 2.0}]
set gap_half [expr {$tap_half + $edge_strap_spacing}]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set top_layer [[$block getTech] findLayer TopMetal2]
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set edges {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend edges [list {*}[box_microns $wire] $swire $wire]
    }
  }
  if {[llength $edges] != 2} {
    error "$net_name has [llength $edges] TopMetal2 straps, not one on each edge"
  }
  foreach edge [lsort -real -index 1 $edges] side {south north} {
    dict set straps $side $net_name $edge
  }
}
proc tap_xs {net_name} {
  global die_x0 die_width tap_stagger
  set offset [expr {$net_name eq "VSS" ? -$tap_stagger : 0.0}]
  return [lmap fraction {1 3 5} {expr {$die_x0 + $die_width * $fraction / 6.0 + $offset}}]
}

# Gaps in the outer straps
foreach side {south north} {
  set by_distance [lsort -real -index 1 [lmap net_name {VDD VSS} {
    lassign [dict get $straps $side $net_name] x0 y0 x1 y1
    list $net_name [expr {$side eq "south" ? $y0 - $die_y0 : $die_y1 - $y1}]
  }]]
  set outer [lindex $by_distance 0 0]
  set inner [lindex $by_distance 1 0]
  dict set straps $side outer $outer
  dict set straps $side inner $inner
  lassign [dict get $straps $side $outer] x0 y0 x1 y1 swire wire
  set shape [$wire getWireShapeType]
  odb::dbSBox_destroy $wire
  foreach via [$swire getWires] {
    if {![$via isVia]} {
      continue
    }
    set via_master [$via getTechVia]
    if {$via_master eq "NULL"} {
      set via_master [$via getBlockVia]
    }
    if {[[$via_master getTopLayer] getName] ne "TopMetal2"} {
      continue
    }
    lassign [box_microns $via] vx0 vy0 vx1 vy1
    if {$vy1 < $y0 || $vy0 > $y1} {
      continue
    }
    foreach x [tap_xs $inner] {
      if {$vx1 > $x - $gap_half && $vx0 < $x + $gap_half} {
        odb::dbSBox_destroy $via
        break
      }
    }
  }
  set start $x0
  foreach x [lsort -real [tap_xs $inner]] {
    odb::dbSBox_create $swire $top_layer [dbu $start] [dbu $y0] [dbu [expr {$x - $gap_half}]] [dbu $y1] $shape
    set start [expr {$x + $gap_half}]
  }
  odb::dbSBox_create $swire $top_layer [dbu $start] [dbu $y0] [dbu $x1] [dbu $y1] $shape
}

# Tap pins from each strap to the die edge
set tap_file [open $build/taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach side {south north} {
    lassign [dict get $straps $side $net_name] x0 y0 x1 y1 swire
    set y [expr {($y0 + $y1) / 2.0}]
    if {$side eq "south"} {
      set pin_y0 $die_y0
      set pin_y1 $y
    } else {
      set pin_y0 $y
      set pin_y1 $die_y1
    }
    foreach x [tap_xs $net_name] {
      odb::dbSBox_create $swire $top_layer [dbu [expr {$x - $tap_half}]] [dbu $pin_y0] [dbu [expr {$x + $tap_half}]] [dbu $pin_y1] STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [dbu [expr {$x - $tap_half}]] [dbu $pin_y0] [dbu [expr {$x + $tap_half}]] [dbu $pin_y1]
      $bpin setPlacementStatus FIRM
      puts $tap_file [format "%s TopMetal2 %.3f %.3f %s" $net_name $x $y $side]
    }
  }
}
close $tap_file

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
