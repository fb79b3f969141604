# Port figures of the flat block at one corner, from the hand-off netlist, SPEF and SDC
source scripts/view_ports.tcl
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER_NAME)
set sdc $::env(VIEWS_SDC)
set spef $views/${design}_$corner.spef
foreach path [list $views/$design.v $spef $sdc {*}$::env(VIEWS_LIBERTY)] {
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

# Functional constraints as views.tcl reads them for the timing models, without drivers and
# derates. The port budgets are left out because the model counts from the clock edge at the
# port, and OpenSTA cannot replace an input delay that has a reference pin.
proc set_driving_cell {args} {}
set loads {}
rename set_load sdc_set_load
proc set_load {args} {
  set value [lindex $args end-1]
  foreach port [lindex $args end] {
    dict set ::loads [get_full_name $port] $value
  }
  sdc_set_load {*}$args
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_view_sdc $sdc $views
unset_timing_derate
read_spef $spef
foreach command {set_load set_input_delay set_output_delay} {
  rename $command ""
  rename sdc_$command $command
}

# Port conditions of the comparison
set periods {}
foreach clock {clk hclk} {
  dict set periods $clock [get_property [get_clocks $clock] period]
  set_clock_uncertainty 0 [get_clocks $clock]
}
foreach port [get_ports *] {
  set clock [port_clock [get_full_name $port]]
  if {$clock eq ""} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Figures, with each output's load from the SDC
set figures [port_figures [get_ports *] $periods]

# The timing model keeps no max_delay, so the arcs of the asynchronous inputs are the clocked
# checks at their synchronizers. Their figures are taken again without the bound.
set asynchronous [get_ports {rst_n hresetn mbist_start}]
unset_path_exceptions -setup -from $asynchronous
set figures [dict merge $figures [port_figures $asynchronous $periods]]
set out [open $::env(VIEWS_FLAT_FIGURES) w]
dict for {clock period} $periods {
  puts $out [list clock $clock $period]
}
dict for {name entry} $figures {
  lassign $entry direction clock row
  set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
  puts $out [list port $name $direction $clock $load $row]
}
close $out
puts "flat figures of [dict size $figures] ports at $corner in $::env(VIEWS_FLAT_FIGURES)"
