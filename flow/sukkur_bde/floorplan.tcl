# Sukkur-BDE macros, keep-outs and pins, placed from the core's real size
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set rings [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist u_ring 8]
set banks [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist u_rec_mem 2]
set ring_width [macro_width [dict get $rings 0]]
set ring_height [macro_height [dict get $rings 0]]
set bank_height [macro_height [dict get $banks 0]]
set row_gap 10.0

# North row: rings 0 to 2, west to east, against the north and east core edges
foreach ring {0 1 2} {
  set x [expr {$core_x1 - (3 - $ring) * $ring_width - (2 - $ring) * $row_gap}]
  place_macro_facing [dict get $rings $ring] $x [expr {$core_y1 - $ring_height}] south
}

# South row: rings 4 to 6, west to east, against the south and east core edges
foreach ring {4 5 6} {
  set x [expr {$core_x1 - (7 - $ring) * $ring_width - (6 - $ring) * $row_gap}]
  place_macro_facing [dict get $rings $ring] $x $core_y0 north
}

# Rings 3 and 7 face each other across a channel that holds both wrappers, with a column for the east logic beside them
set pair_channel 80.0
set east_column 100.0
set band_y0 [expr {$core_y0 + $ring_height}]
set band_y1 [expr {$core_y1 - $ring_height}]
set pair_x [expr {$core_x1 - $east_column - $ring_width}]
set ring7_y [expr {($band_y0 + $band_y1) / 2.0 - $ring_height - $pair_channel / 2.0}]
place_macro_facing [dict get $rings 7] $pair_x $ring7_y north
place_macro_facing [dict get $rings 3] $pair_x [expr {$ring7_y + $ring_height + $pair_channel}] south

# Record banks face each other in the band north of the south-west corner, clear of ring 4's pin strip
# Their channel carries both banks' data buses along its length and the hold cells on them at its
# east end. At 80 um that end overflowed in global routing after repair, so the channel is 120 um.
set bank_lift 60.0
set bank_channel 120.0
set bank0_y [expr {$band_y0 + $bank_lift}]
place_macro_facing [dict get $banks 0] $core_x0 $bank0_y north
place_macro_facing [dict get $banks 1] $core_x0 [expr {$bank0_y + $bank_height + $bank_channel}] south

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
block_narrow_gaps 40.0

# No cells south of bank 0
# The strip between bank 0 and the south core edge is a dead end: the core's west and south
# edges close two sides and the bank a third, and no vertical wire crosses a bank below Metal5.
# Every net of a cell there leaves by the bank's east end. In route_6 the placer put 184
# registers of the estimator's CORDIC there, with the rest of it in the banks' channel and north
# of bank 1; the global router took their nets round the banks (a 446 um net routed 2,160 um)
# and setup read -6.1 ns and hold -1.8 ns at the first route. Nothing else sat in the strip, and
# the south pins' nets cross it to the logic east of the bank. A band of 15 um along the core
# edge stays open for the south pins' port buffers, which placement keeps beside their pins.
lassign [box_microns [[dict get $banks 0] getBBox]] bank0_x0 bank0_y0 bank0_x1 bank0_y1
set port_band 15.0
create_blockage -region [list $core_x0 [expr {$core_y0 + $port_band}] [expr {$bank0_x1 + $macro_halo}] $bank0_y0]
check_macros

# Pins by side, each bus kept together in bit order
set sides {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  switch -regexp -- $name {
    {^west_} {set side left}
    {^east_} {set side right}
    {^(ahb_|scan_|mbist_|test_mode$|clk$|hclk$|rst_n$|hresetn$)} {set side bottom}
    {^(VDD|VSS)$} {continue}
    default {error "port $name has no side"}
  }
  regsub {\[\d+\]$} $name {} bus
  dict lappend sides $side $bus $name
}

# West pins sit beside the front end, north of the record banks
set pin_margin 20.0
lassign [box_microns [[dict get $banks 1] getBBox]] - - - bank1_y1
set left_span "[expr {$bank1_y1 + $macro_halo + $pin_margin}]-[expr {$core_y1 - $pin_margin}]"

# East pins sit between the rows, beside the ring 3 and 7 pair
set right_span "[expr {$band_y0 + $macro_halo + $pin_margin}]-[expr {$band_y1 - $macro_halo - $pin_margin}]"

# South pins sit in the south-west corner, west of ring 4
lassign [box_microns [[dict get $rings 4] getBBox]] ring4_x0
set bottom_span "[expr {$core_x0 + $pin_margin}]-[expr {$ring4_x0 - $macro_halo - $pin_margin}]"

foreach side {left right bottom} {
  set buses {}
  foreach {bus name} [dict get $sides $side] {
    dict lappend buses $bus $name
  }
  dict for {bus names} $buses {
    if {[llength $names] > 1} {
      set_io_pin_constraint -pin_names $names -region $side:[set ${side}_span] -group -order
    } else {
      set_io_pin_constraint -pin_names $names -region $side:[set ${side}_span]
    }
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
