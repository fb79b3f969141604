# Supply taps on the TopMetal2 edge straps, written as sign-off's power sources

set database_file build/sukkur_bde/3_pdn.odb
if {[info exists ::env(TAPS_DB)]} {
    set database_file $::env(TAPS_DB)
}
set output_file build/sukkur_bde/power_sources.toml
if {[info exists ::env(TAPS_OUT)]} {
    set output_file $::env(TAPS_OUT)
}
set flow_taps build/sukkur_bde/taps.txt
if {[info exists ::env(TAPS_FLOW_LIST)]} {
    set flow_taps $::env(TAPS_FLOW_LIST)
}
if {![file exists $database_file]} {
    puts "ERROR: $database_file does not exist"
    exit 2
}
read_db $database_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set layer_name TopMetal2

# Three taps on each of the north and south edges, VDD at one sixth, one half and five sixths of
# the width and VSS 40 um west of each
set fractions {0.16666666666666666 0.5 0.8333333333333334}
set stagger {VDD 0.0 VSS -40.0}
set lines {}
set found {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "ERROR: no net $net_name"
        exit 2
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] ne $layer_name} continue
            # The tap pins to the die edge are TopMetal2 of this net too, but only straps run along the edge
            if {[$sbox xMax] - [$sbox xMin] < 100 * $dbu} continue
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    if {![llength $straps]} {
        puts "ERROR: $net_name has no $layer_name wire"
        exit 2
    }
    set points {}
    foreach fraction $fractions {
        set x [expr {round([$die xMin] + $fraction * [$die dx] + [dict get $stagger $net_name] * $dbu)}]
        set crossing [lmap strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x < $x0 || $x > $x1} continue
            expr {($y0 + $y1) / 2}
        }]
        if {![llength $crossing]} {
            puts "ERROR: no $layer_name strap of $net_name crosses x = [expr {double($x) / $dbu}] um"
            exit 2
        }
        set north [tcl::mathfunc::max {*}$crossing]
        set south [tcl::mathfunc::min {*}$crossing]
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        if {$north <= $middle || $south >= $middle} {
            puts "ERROR: $net_name lacks a $layer_name strap along the north or the south edge at x = [expr {double($x) / $dbu}] um"
            exit 2
        }
        foreach y [list $north $south] {
            lappend points [format {["%s", %.3f, %.3f]} $layer_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            dict set found [list $net_name [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] 1
        }
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

# The flow's own tap list must name the same points
if {[file exists $flow_taps]} {
    set listed {}
    set taps [open $flow_taps]
    while {[gets $taps line] >= 0} {
        lassign $line net_name layer x y
        if {$net_name eq ""} continue
        dict set listed [list $net_name [format %.2f $x] [format %.2f $y]] 1
    }
    close $taps
    if {[lsort [dict keys $listed]] ne [lsort [dict keys $found]]} {
        puts "ERROR: $flow_taps lists other points: [lsort [dict keys $listed]]"
        exit 1
    }
}

file mkdir [file dirname $output_file]
set out [open $output_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
