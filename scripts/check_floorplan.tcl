# Floorplan and scan targets, held on a placed database (FLOORPLAN_DB, .odb or .def)

set settings_file flow/sukkur_bde/setup.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings_file $::env(FLOW_SETTINGS)
}
set stage_file build/sukkur_bde/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_STAGE_DB)]} {
    set stage_file $::env(FLOORPLAN_STAGE_DB)
}
if {![info exists ::env(FLOORPLAN_DB)]} {
    puts "ERROR: set FLOORPLAN_DB to the placed database"
    exit 2
}
set database_file $::env(FLOORPLAN_DB)
foreach file [list $settings_file $stage_file $database_file] {
    if {![file exists $file]} {
        puts "ERROR: $file does not exist"
        exit 2
    }
}

# Flow settings
source $settings_file

# Targets
# The outline of the RTL freeze 26bc9c3, sized from 53% starting utilization
set freeze_die_um {3311.28 1655.64}
set freeze_core_um {3290.88 1640.52}
set freeze_utilisation 0.53
set outline_tolerance_um 0.01
set edge_tolerance_um 4.0
set east_pair_reach_um 250.0
set chain_count 8
set top_signal_layer Metal5
set pin_sides {
    west  {west_*}
    east  {east_*}
    south {ahb_* test_mode scan_* mbist_* clk hclk rst_n hresetn}
}

# Database
if {[file extension $database_file] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $database_file
} else {
    read_db $database_file
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Macros by role
set rings {}
set record_banks {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    set name [$inst getName]
    if {[regexp {u_ring(\d+)\W} $name -> index]} {
        dict set rings $index $inst
    } elseif {[regexp {u_rec_mem(\d+)\W} $name -> index]} {
        dict set record_banks $index $inst
    } else {
        report_item macros/$name 0 "a macro that is neither a capture ring nor a record bank"
    }
}
report_item macros/count [expr {[dict size $rings] == 8 && [dict size $record_banks] == 2}] \
    "[dict size $rings] capture rings and [dict size $record_banks] record banks (8 and 2)"

# Utilisation
# The outline was fixed at the RTL freeze 26bc9c3 from 53% starting utilization, twice as wide
# as tall, and the block's setup holds it as numbers since then. So the die and core of the
# floorplan stage's database are held to the freeze's numbers, written here and not read from
# the setup. The starting utilization of the current netlist in that outline, and the placed
# figure (scan, buffers and repair added), are reported but not held.
proc utilisation_pct {block} {
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {![$master isBlock]} {
            incr cells
        }
    }
    set core [$block getCoreArea]
    return [list [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] $cells]
}
set stage_database [odb::dbDatabase_create]
odb::read_db $stage_database $stage_file
lassign [utilisation_pct [[$stage_database getChip] getBlock]] floorplan_pct floorplan_cells
set stage_block [[$stage_database getChip] getBlock]
set stage_dbu [$stage_block getDefUnits]
set stage_die [$stage_block getDieArea]
set stage_core [$stage_block getCoreArea]
set die_um [list [expr {double([$stage_die dx]) / $stage_dbu}] [expr {double([$stage_die dy]) / $stage_dbu}]]
set core_um [list [expr {double([$stage_core dx]) / $stage_dbu}] [expr {double([$stage_core dy]) / $stage_dbu}]]
set outline_ok 1
foreach got [concat $die_um $core_um] want [concat $freeze_die_um $freeze_core_um] {
    if {abs($got - $want) > $outline_tolerance_um} {
        set outline_ok 0
    }
}
report_item utilisation/outline $outline_ok \
    [format "die %.2f x %.2f um, core %.2f x %.2f um (the freeze's outline: die %.2f x %.2f, core %.2f x %.2f, within %.2f um)" \
        {*}$die_um {*}$core_um {*}$freeze_die_um {*}$freeze_core_um $outline_tolerance_um]
report_item utilisation/aspect [expr {abs([lindex $die_um 0] / [lindex $die_um 1] - 2.0) <= 0.01}] \
    [format "die width over height %.3f (wanted 2, within 0.01)" [expr {[lindex $die_um 0] / [lindex $die_um 1]}]]
puts [format "NOTE  utilisation/floorplan: %.1f%% from %d cells and the macros at the floorplan stage, in the outline that the freeze sized for %.0f%% (reported, not held)" \
    $floorplan_pct $floorplan_cells [expr {100.0 * $freeze_utilisation}]]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_area 0.0
set placed_cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    incr placed_cells
}
set placed_pct [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
report_item utilisation/placed [expr {$unplaced == 0}] \
    [format "%.1f%% with %d placed cells, %d unplaced" $placed_pct $placed_cells $unplaced]

# Keep-outs
# A macro's keep-out is either its own halo or a gap of the same width in the rows around it.
set halo [expr {round($macro_halo * $dbu)}]
set row_boxes [lmap row [$block getRows] { box_list [$row getBBox] }]
set halo_boxes {}
foreach inst [concat [dict values $rings] [dict values $record_banks]] {
    set name [$inst getName]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set widths [list $halo $halo $halo $halo]
    set keepout [$inst getHalo]
    if {$keepout ne "NULL"} {
        set widths [box_list $keepout]
    }
    lassign $widths left bottom right top
    set zone [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
    lappend halo_boxes $zone
    set rows_inside 0
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        lassign $zone zx0 zy0 zx1 zy1
        if {$rx0 < $zx1 && $rx1 > $zx0 && $ry0 < $zy1 && $ry1 > $zy0} {
            incr rows_inside
        }
    }
    set narrowest [tcl::mathfunc::min {*}$widths]
    set kind [expr {$keepout ne "NULL" ? "halo" : "row gap"}]
    set ok [expr {$narrowest >= $halo && ($keepout ne "NULL" || $rows_inside == 0)}]
    report_item halo/$name $ok "$kind of [um $narrowest] um with $rows_inside rows inside (at least $macro_halo um, no rows)"
}
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master isFiller]} continue
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    foreach box $halo_boxes {
        lassign $box hx0 hy0 hx1 hy1
        if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
            lappend intruders [$inst getName]
            break
        }
    }
}

# Global placement leaves cells over a keep-out until they are legalised, so these are only counted.
puts "NOTE  halo/overlap: [llength $intruders] cells overlap a keep-out before legalisation [lrange $intruders 0 4]"

# Pin sides
set die [$block getDieArea]
set south_pins {}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box [$bterm getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$wanted eq "" || $wanted ni $sides} {
        lappend misplaced "$name ([join $sides /], wanted [expr {$wanted eq {} ? {none} : $wanted}])"
    }
    if {$wanted eq "south"} {
        lappend south_pins $bterm
    }
}
report_item pins/sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Macro rows
# Rings 0 to 2 stand in the north row in R0 and 4 to 6 in the south row in MX, so every pin edge
# faces the band. Ring 3 (R0) stands over ring 7 (MX) at the east end of the band, face to face.
set edge [expr {round($edge_tolerance_um * $dbu)}]
proc ring_box {index} {
    global rings
    if {![dict exists $rings $index]} {
        return {}
    }
    return [box_list [[dict get $rings $index] getBBox]]
}
proc ring_orient {index} {
    global rings
    if {![dict exists $rings $index]} {
        return none
    }
    return [[dict get $rings $index] getOrient]
}
set core_box [box_list $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set north_floor [tcl::mathfunc::min $core_y1 {*}[lmap index {0 1 2} { lindex [concat [ring_box $index] [list 0 $core_y1]] 1 }]]
set south_roof [tcl::mathfunc::max $core_y0 {*}[lmap index {4 5 6} { lindex [concat [ring_box $index] [list 0 0 0 $core_y0]] 3 }]]
set row_west [tcl::mathfunc::min $core_x1 {*}[lmap index {4 5 6} { lindex [concat [ring_box $index] [list $core_x1]] 0 }]]

foreach {row indices orient} {north {0 1 2} R0 south {4 5 6} MX} {
    set previous ""
    foreach index $indices {
        set box [ring_box $index]
        if {$box eq ""} {
            report_item rows/ring$index 0 "missing"
            continue
        }
        lassign $box x0 y0 x1 y1
        set against [expr {$row eq "north" ? abs($core_y1 - $y1) <= $edge : abs($y0 - $core_y0) <= $edge}]
        set in_order [expr {$previous eq "" || $x0 > [lindex $previous 2]}]
        set ok [expr {[ring_orient $index] eq $orient && $against && $in_order}]
        report_item rows/ring$index $ok \
            "[ring_orient $index] at ([um $x0], [um $y0]) (wanted $orient, against the $row core edge, east of the ring before)"
        set previous $box
    }
    set last [ring_box [lindex $indices end]]
    if {$last ne ""} {
        report_item rows/$row/east [expr {abs($core_x1 - [lindex $last 2]) <= $edge}] \
            "east end [um [lindex $last 2]] against the core edge at [um $core_x1]"
    }
}

set upper [ring_box 3]
set lower [ring_box 7]
if {$upper eq "" || $lower eq ""} {
    report_item rows/east_pair 0 "ring 3 or ring 7 missing"
} else {
    set reach [expr {round($east_pair_reach_um * $dbu)}]
    set ok [expr {[ring_orient 3] eq "R0" && [ring_orient 7] eq "MX"
                  && [lindex $upper 1] > [lindex $lower 3]
                  && [lindex $lower 1] >= $south_roof && [lindex $upper 3] <= $north_floor
                  && $core_x1 - [lindex $upper 2] <= $reach && $core_x1 - [lindex $lower 2] <= $reach}]
    report_item rows/east_pair $ok \
        "ring 3 [ring_orient 3] at ([um [lindex $upper 0]], [um [lindex $upper 1]]), ring 7 [ring_orient 7] at ([um [lindex $lower 0]], [um [lindex $lower 1]]) (wanted R0 over MX in the band, within $east_pair_reach_um um of the east core edge)"
}

# Record banks
# The two banks face each other, R0 over MX, in the band north of the south-west corner.
set banks [lsort -integer [dict keys $record_banks]]
if {[llength $banks] != 2} {
    report_item rows/record_banks 0 "[llength $banks] record banks"
} else {
    set boxes [lmap index $banks { box_list [[dict get $record_banks $index] getBBox] }]
    set orients [lmap index $banks { [dict get $record_banks $index] getOrient }]
    if {[lindex $boxes 0 1] > [lindex $boxes 1 1]} {
        set boxes [lreverse $boxes]
        set orients [lreverse $orients]
    }
    lassign $boxes lower upper
    set ok [expr {$orients eq {MX R0} && [lindex $upper 1] > [lindex $lower 3]
                  && [lindex $lower 1] >= $south_roof && [lindex $upper 2] <= $row_west}]
    report_item rows/record_banks $ok \
        "[lindex $orients 1] at ([um [lindex $upper 0]], [um [lindex $upper 1]]) over [lindex $orients 0] at ([um [lindex $lower 0]], [um [lindex $lower 1]]) (wanted R0 over MX, above the south row and west of it)"
}

# South pins
# The AHB, test, clock and reset pins use the free south edge west of the south ring row.
set crowded {}
foreach bterm $south_pins {
    if {[[$bterm getBBox] xMax] > $row_west} {
        lappend crowded [$bterm getName]
    }
}
report_item pins/south_corner [expr {[llength $crowded] == 0}] \
    "[llength $crowded] of [llength $south_pins] south pins east of the south row's west end at [um $row_west] um [lrange $crowded 0 4]"

# Scan chains
# Seven chains shift on clk and one on hclk, each from scan_in[k] to scan_out[k].
set missing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port {scan_in scan_out} {
        if {[$block findBTerm "$port\[$chain\]"] eq "NULL"} {
            lappend missing "$port\[$chain\]"
        }
    }
}
set extra [expr {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"}]
report_item scan/ports [expr {[llength $missing] == 0 && !$extra}] \
    "$chain_count chains wanted, missing ports: [expr {[llength $missing] ? $missing : {none}}][expr {$extra ? {, and more chains than planned} : {}}]"
set planned {clk {0 1 2 3 4 5 6} hclk {7}}
set given {}
if {[info exists scan_chains]} {
    set given $scan_chains
}
set same [expr {[llength $given] == [llength $planned]}]
foreach {clock chains} $planned {
    set same [expr {$same && [dict exists $given $clock] && [lsort -integer [dict get $given $clock]] eq $chains}]
}
report_item scan/settings $same "chains by clock in the flow settings: [expr {$given eq {} ? {none} : $given}] (wanted $planned)"

# Routing layers
proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}
set lowest [layer_level Metal1]
set highest [layer_level $top_signal_layer]
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $value -] bottom top
    set ok [expr {[layer_level $bottom] >= $lowest && [layer_level $top] >= [layer_level $bottom]
                  && [layer_level $top] <= $highest}]
    if {$setting eq "signal_layers"} {
        set ok [expr {$ok && $top eq $top_signal_layer}]
    }
    report_item layers/$setting $ok "$value (within Metal1 to $top_signal_layer, signals up to $top_signal_layer)"
}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report_item layers/pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_signal_layer"

puts "check_floorplan: $passed of [expr {$passed + $failed}] items passed"
exit [expr {$failed > 0}]
