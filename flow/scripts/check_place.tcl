# CI checks on the globally placed database
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set_thread_count $threads
read_libraries
read_db $build/4_gplace.odb
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing: every warning of the SDC's reading counts
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_text [utl::redirectStringEnd]
puts $sdc_text
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}
apply_timing_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints: every endpoint constrained, every register clocked, no loop
utl::redirectStringBegin
check_setup -verbose
set setup_text [utl::redirectStringEnd]
puts $setup_text
foreach line [split $setup_text \n] {
  if {[string match Warning* $line]} {
    lappend failures "constraints: $line"
  }
}

# Macros fixed, inside the core, apart, clear of rows and facing their side
foreach fault [macro_faults] {
  lappend failures "macros: $fault"
}

# Supplies: every supply pin on its net, and each net's grid connected to its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

if {[llength $failures]} {
  puts "CHECK FAILED"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  if {[llength $failures] > 50} {
    puts "  and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "CHECK PASSED: constraints, macros and supplies"
