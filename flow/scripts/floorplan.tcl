# Floorplan stage
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $threads

read_kit
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
apply_timing_settings

# ABC's buffers go, since repair_design rebuffers from the placed wires
remove_buffers

# Area to place, with the tie cells that repair_tie_fanout will make
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set extra_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set extra_ties [expr {$extra_ties + [llength [[$iterm getNet] getITerms]] - 2}]
      }
    }
  }
}
set tie_area [expr {[microns [[[ord::get_db] findMaster [lindex $tie_high 0]] getWidth]] * $row_height}]
set cell_area [expr {$cell_area + $extra_ties * $tie_area}]

# Outline of the RTL freeze
# The die and core are fixed numbers, so that an RTL change leaves the macros, pins and supply
# taps where they are. The starting utilization is reported, and the stage stops when the cells
# need more than the placement density outside the macros.
lassign $die_size_um die_width die_height
lassign $core_size_um core_width core_height
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs($sites * $site_width - $core_width) > 0.001} {
  error "floorplan: core $core_width x $core_height um is not a whole number of sites and rows"
}
if {$core_width + 2.0 * $core_margin_x > $die_width + 0.001 || $core_height + 2.0 * $core_margin_y > $die_height + 0.001} {
  error "floorplan: core $core_width x $core_height um does not fit inside the die $die_width x $die_height um at its margins"
}
set core_area [expr {$core_width * $core_height}]
set start_utilisation [expr {($cell_area + $macro_area) / $core_area}]
set free_density [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "floorplan: starting utilization %.2f%%, cells over the area outside the macros %.2f%%" \
  [expr {100.0 * $start_utilisation}] [expr {100.0 * $free_density}]]
if {$free_density > $place_density} {
  error [format "floorplan: cells take %.2f%% of the area outside the macros, above the placement density of %.0f%%" \
    [expr {100.0 * $free_density}] [expr {100.0 * $place_density}]]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros, keep-outs and pins
source $::env(FLOW_DIR)/$design/floorplan.tcl

# Tie cells, one for each constant input
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# Scan enable on every scan flop, whose data input waits for stitching
set scan_enable [$block findNet $scan_enable_port]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      $sce connect $scan_enable
    }
    if {[$sce getNet] eq $scan_enable} {
      incr scan_flops
    }
  }
}

# Summary
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [open $reports/floorplan.txt w]
puts $summary [format "die_um %.2f x %.2f" $die_width $die_height]
puts $summary [format "core_um %.2f x %.2f" $core_width $core_height]
puts $summary [format "cell_area_um2 %.0f" [expr {$placed_area - $macro_area}]]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilisation_pct %.2f" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts $summary "scan_flops $scan_flops"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    puts $summary [format "%-28s %-4s %9.2f %9.2f %s" [$inst getName] [$inst getOrient] {*}[lrange [box_microns [$inst getBBox]] 0 1] [intended_facing $inst]]
  }
}
close $summary

save_stage 2_floorplan
