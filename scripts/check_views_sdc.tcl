# One mode's hand-off SDC on the flat block at one corner, against the flow SDC's port budgets
source scripts/view_ports.tcl
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER_NAME)
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
set expected_file $views/reports/budgets_${mode}_$corner.txt
set tolerance_ps $::env(VIEWS_TOLERANCE_PS)
set spef $views/${design}_$corner.spef
foreach path [list $views/$design.v $spef $sdc $expected_file {*}$::env(VIEWS_LIBERTY)] {
  if {![file exists $path]} {
    puts "VIEW CHECK FAILED: $path does not exist"
    exit 1
  }
}

foreach lib $::env(VIEWS_LIBERTY) {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $spef

read_view_sdc $sdc $views

# Budgets of the flow SDC
set expected {}
set references {}
set stream [open $expected_file]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    reference {dict set references [lindex $line 1] [lindex $line 2]}
    port {dict set expected [lindex $line 1] [lrange $line 2 end]}
    default {
      puts "VIEW CHECK FAILED: unparsed line in $expected_file: $line"
      exit 1
    }
  }
}
close $stream
if {![dict size $expected] || ![dict size $references]} {
  puts "VIEW CHECK FAILED: $expected_file holds no budgets"
  exit 1
}

# Comparison
set budgets [port_budgets]
set failures 0
set compared 0
set worst 0.0
set worst_item ""
proc fail {text} {
  incr ::failures
  puts "FAIL  $::mode/$::corner/$text"
}
dict for {name entry} $expected {
  lassign $entry direction row
  if {![dict exists $budgets $name]} {
    fail "$name: not in the netlist"
    continue
  }
  set flat_row [lindex [dict get $budgets $name] 1]
  dict for {key value} $row {
    set flat_value [dict get $flat_row $key]
    if {$value eq "-" && $flat_value eq "-"} {
      continue
    }
    if {$value eq "-" || $flat_value eq "-"} {
      fail "$name $key: hand-off SDC $flat_value, flow SDC $value"
      continue
    }
    incr compared
    set apart [expr {1000.0 * abs($flat_value - $value)}]
    if {$apart > $tolerance_ps} {
      fail [format "%s %s: hand-off SDC %.3f ns, flow SDC %.3f ns, %.1f ps apart" $name $key $flat_value $value $apart]
    }
    if {$apart >= $worst} {
      set worst $apart
      set worst_item "$name $key"
    }
  }
}
dict for {name entry} $budgets {
  if {![dict exists $expected $name]} {
    fail "$name: in the netlist but not in $expected_file"
  }
}
if {$failures} {
  puts "VIEW CHECK FAILED: $failures budgets of $sdc apart from the flow SDC's"
  exit 1
}
puts [format "PASS  %s/%s: %d budgets of %d ports, worst %.2f ps apart (%s), tolerance %s ps, references %s" \
  $mode $corner $compared [dict size $expected] $worst $worst_item $tolerance_ps [join [dict values $references] {, }]]
