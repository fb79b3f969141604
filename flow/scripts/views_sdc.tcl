# Hand-off SDC of one mode at one corner, and its port budgets as the flow SDC times them
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
source scripts/view_ports.tcl
set views $::env(VIEWS_DIR)
set role $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set corner [dict get $corner_names $role]
set timing_corners [list $role]
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
read_libraries
read_db $::env(VIEWS_DB)

# Flow SDC on this corner's parasitics
# With one corner loaded, as in each timing session of the sign-off command, at_mean_arrival
# picks the register that the command picks at this corner. The SPEF is read again after the
# SDC, since the SDC's arrival queries keep wire models that a later load would not reach.
set spef $views/${design}_$corner.spef
if {![file exists $spef]} {
  error "no $spef, which views.tcl writes"
}
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(FLOW_DIR)/sdc/$mode.sdc
read_spef $spef

# Reference pins
set references {}
foreach {clock words} [list clk $clk_outside hclk $hclk_outside] {
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "$mode.sdc gives $clock no reference pin, so the clock tree is missing"
  }
  dict set references $clock [get_full_name [lindex $words $index+1]]
}

# Resolved SDC
# write_sdc names each reference pin literally, so the file needs nothing but the netlist.
set written $views/sdc/${mode}_$corner.sdc.written
write_sdc -no_timestamp $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written
set out [open $views/sdc/${mode}_$corner.sdc w]
puts $out "# Sukkur-BDE $mode mode at $corner, port budgets against the clock pins of the registers"
puts $out "# nearest each clock's mean arrival at this corner"
puts -nonewline $out $body
close $out

# Port budgets as the flow SDC times them, for the view check
write_port_budgets $views/reports/budgets_${mode}_$corner.txt $references [port_budgets]
dict for {clock pin} $references {
  puts "$mode $corner: $clock budgets count from $pin"
}
