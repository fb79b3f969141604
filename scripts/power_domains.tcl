# Standard-cell and macro power of each root clock gate's domain, for the power check's runs

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
set work build/chk/power
set runs [list full $work/workload.saif two $work/two_carriers.saif idle $work/idle.saif]
foreach name {POWER_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "POWER DOMAINS FAILED: $name is not an existing file"
    exit 1
  }
}
foreach {run file} $runs {
  if {![file exists $file]} {
    puts "POWER DOMAINS FAILED: no activity $file, run make check-power first"
    exit 1
  }
}

set_thread_count $threads
read_libraries
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_timing_settings
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Domains
# Every cell on a clock net below a root gate belongs to that gate, and every cell on the clock
# above the root gates to the free clock. Synthesis's own clock gates are walked through.
# Names are compared without the escapes that the database keeps in front of brackets.
set domain {}
proc walk {net name} {
  global domain
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[dict exists $domain $inst_name] || [string match u_clk_ctl.*u_gate_*.u_cell $inst_name]} {
      continue
    }
    dict set domain $inst_name $name
    set master [$inst getMaster]
    if {[string match sg13g2_*df* [$master getName]] || [$master isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk [$output getNet] $name
      }
    }
  }
}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[string match u_clk_ctl.*u_gate_*.u_cell $inst_name] && [string match *lgcp* [[$inst getMaster] getName]]} {
    set name [regsub {\.u_cell$} [regsub {^u_clk_ctl\.} $inst_name {}] {}]
    dict set domain $inst_name $name
    walk [[$inst findITerm GCLK] getNet] $name
  }
}
walk [[$block findBTerm clk] getNet] free_clk
walk [[$block findBTerm hclk] getNet] hclk

# Power by domain and run
set table {}
foreach {run file} $runs {
  read_saif -scope power_activity/bench/dut $file
  set scene [sta::cmd_scene]
  foreach inst [get_cells *] {
    set inst_name [string map {\\ {}} [get_full_name $inst]]
    set name [expr {[dict exists $domain $inst_name] ? [dict get $domain $inst_name] : "logic outside clock nets"}]
    dict set table $name $run [expr {([dict exists $table $name $run] ? [dict get $table $name $run] : 0.0) \
      + [lindex [sta::instance_power $inst $scene] 3]}]
  }
}
puts [format "%-28s %9s %9s %9s" domain full_mW two_mW idle_mW]
foreach name [lsort [dict keys $table]] {
  puts [format "%-28s %9.3f %9.3f %9.3f" $name {*}[lmap run {full two idle} {expr {1e3 * [dict get $table $name $run]}}]]
}
