# Port figures of one corner's timing model, used as integration uses it, against the flat figures
source scripts/view_ports.tcl
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER_NAME)
set model $::env(VIEWS_MODEL)
set netlist $::env(VIEWS_NETLIST)
set flat_file $::env(VIEWS_FLAT_FIGURES)
set tolerance_ps $::env(VIEWS_TOLERANCE_PS)
foreach path [list $model $netlist $flat_file] {
  if {![file exists $path]} {
    puts "VIEW CHECK FAILED: $path does not exist"
    exit 1
  }
}

# Flat figures
set flat {}
set periods {}
set flat_lines [open $flat_file]
while {[gets $flat_lines line] >= 0} {
  switch [lindex $line 0] {
    clock {dict set periods [lindex $line 1] [lindex $line 2]}
    port {dict set flat [lindex $line 1] [lrange $line 2 end]}
  }
}
close $flat_lines

# Wrapper with one instance of the model and every port of the netlist at its top
set ports {}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $source
set wrapper [file rootname $flat_file]_top.v
set top [open $wrapper w]
puts $top "module views_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $top "  $direction $range $name;"
}
puts $top "  $design u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $top "endmodule"
close $top

read_liberty $model
read_verilog $wrapper
link_design views_top

# The clock edge at the block's pin is the reference, as in the flat figures. The clocks are
# propagated, as after the chip's clock tree. With ideal clocks OpenSTA takes the model's clock
# tree arcs off every constraint and arc of the block.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {name entry} $flat {
  lassign $entry direction clock load
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
    set_load $load [get_ports $name]
  }
}
set figures [port_figures [get_ports *] $periods]

# Comparison
# The model has one clock-to-output arc, which serves the earliest arrival too, so the flat
# earliest arrival is only reported, as the margin that hold at chip level must keep.
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL  $::corner/$text"
}
set worst {}
set hold_gap {}
dict for {name entry} $flat {
  lassign $entry direction clock load flat_row
  if {![dict exists $figures $name]} {
    fail "$name: no timing in the model"
    continue
  }
  lassign [dict get $figures $name] - model_clock model_row
  dict for {key flat_value} $flat_row {
    set model_value [dict get $model_row $key]
    if {[string match earliest_* $key]} {
      if {$flat_value ne "-" && $model_value ne "-"} {
        set gap [expr {1000.0 * ($model_value - $flat_value)}]
        if {![dict exists $hold_gap $direction] || $gap > [lindex [dict get $hold_gap $direction] 0]} {
          dict set hold_gap $direction [list $gap $name $key]
        }
      }
      continue
    }
    if {$flat_value eq "-" && $model_value eq "-"} {
      continue
    }
    if {$flat_value eq "-" || $model_value eq "-"} {
      fail "$name $key: model $model_value, flat $flat_value"
      continue
    }
    set apart [expr {1000.0 * abs($model_value - $flat_value)}]
    if {$apart > $tolerance_ps} {
      fail [format "%s %s: model %.3f ns, flat %.3f ns, %.1f ps apart" $name $key $model_value $flat_value $apart]
    }
    if {![dict exists $worst $direction] || $apart > [lindex [dict get $worst $direction] 0]} {
      dict set worst $direction [list $apart $name $key]
    }
  }
}
dict for {name entry} $figures {
  if {![dict exists $flat $name]} {
    fail "$name: in the model but not in the netlist"
  }
}
set counts {}
dict for {name entry} $flat {
  dict incr counts [lindex $entry 0]
}
foreach direction {input output} {
  set count [dict get $counts $direction]
  if {[dict exists $worst $direction]} {
    lassign [dict get $worst $direction] apart name key
    puts [format "%s  %s/%ss: %d ports, worst %.2f ps apart (%s %s), tolerance %s ps" \
      [expr {$failures ? "INFO" : "PASS"}] $corner $direction $count $apart $name $key $tolerance_ps]
  }
}
if {[dict exists $hold_gap output]} {
  lassign [dict get $hold_gap output] gap name key
  puts [format "INFO  %s/outputs: the flat earliest clock-to-output is at most %.1f ps below the model's arc (%s %s)" $corner $gap $name $key]
}
# Port groups of the model, for the integration notes
set groups {
  west_inputs {^west_}
  ahb_inputs {^ahb_}
  clk_scan_inputs {^scan_in\[[0-6]\]$}
  hclk_scan_input {^scan_in\[7\]$}
  rst_n {^rst_n$}
  hresetn {^hresetn$}
  mbist_start {^mbist_start$}
  east_outputs {^east_}
  ahb_outputs {^ahb_}
  mbist_outputs {^mbist_(done|fail)$}
  clk_scan_outputs {^scan_out\[[0-6]\]$}
  hclk_scan_output {^scan_out\[7\]$}
}
proc extreme {side values} {
  if {![llength $values]} {
    return -
  }
  return [format %.3f [tcl::mathfunc::$side {*}$values]]
}

set report [open $::env(VIEWS_PORT_REPORT) w]
puts $report [format "%-17s %-6s %-5s %5s %9s %9s %9s %9s" group dir clock ports low_ns high_ns hold_ns earliest_ns]
foreach {group pattern} $groups {
  set direction [expr {[string match *input* $group] || $group in {rst_n hresetn mbist_start} ? "input" : "output"}]
  set values {}
  set holds {}
  set earliest {}
  set count 0
  set group_clock ""
  dict for {name entry} $figures {
    lassign $entry port_direction clock row
    if {$port_direction ne $direction || ![regexp $pattern $name]} {
      continue
    }
    incr count
    set group_clock $clock
    set prefix [expr {$direction eq "input" ? "setup" : "latest"}]
    foreach edge {rise fall} {
      lappend values [dict get $row ${prefix}_$edge]
      if {$direction eq "input"} {
        lappend holds [dict get $row hold_$edge]
      } else {
        lappend earliest [dict get [lindex [dict get $flat $name] 3] earliest_$edge]
      }
    }
  }
  set values [lsearch -all -inline -not $values -]
  set holds [lsearch -all -inline -not $holds -]
  set earliest [lsearch -all -inline -not $earliest -]
  puts $report [format "%-17s %-6s %-5s %5d %9s %9s %9s %9s" $group $direction $group_clock $count \
    [extreme min $values] [extreme max $values] [extreme max $holds] [extreme min $earliest]]
}
close $report

if {$failures} {
  puts "VIEW CHECK FAILED: $failures figures of $model apart from the flat block"
  exit 1
}
