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

# Supply taps: three on each edge strap, at one sixth, one half and five sixths of the die width
set die_width [microns [[$block getDieArea] dx]]
set tap_file [open $build/taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set edges {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend edges [box_microns $wire]
    }
  }
  if {[llength $edges] != 2} {
    error "$net_name has [llength $edges] TopMetal2 straps, not one on each edge"
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set layer [[$block getTech] findLayer TopMetal2]
  foreach edge [lsort -real -index 1 $edges] side {south north} {
    lassign $edge x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    foreach fraction {1 3 5} {
      set x [expr {$die_width * $fraction / 6.0}]
      set half [expr {($y1 - $y0) / 2.0}]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [dbu [expr {$x - $half}]] [dbu $y0] [dbu [expr {$x + $half}]] [dbu $y1]
      $bpin setPlacementStatus FIRM
      puts $tap_file [format "%s TopMetal2 %.3f %.3f %s" $net_name $x $y $side]
    }
  }
}
close $tap_file

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
