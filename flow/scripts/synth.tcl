# Synthesis to the slow corner
yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set cell_lib [cell_liberty slow]
set stat_libs [list -liberty $cell_lib]
foreach lib [macro_liberties slow] {
  lappend stat_libs -liberty $lib
}
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# Cell names and areas of a selection in the flat top module
proc cells_of {type} {
  set names {}
  foreach line [split [tee -q -s result.string select -list t:$type] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  return $names
}

proc selection_area {selection} {
  global stat_libs
  set text [tee -q -s result.string stat -json {*}$stat_libs $selection]
  if {![regexp {"area":\s+([-+0-9.eE]+)} $text -> area]} {
    error "no area in the statistics of $selection"
  }
  return $area
}

# Libraries and RTL
read_liberty -lib $cell_lib
foreach lib [macro_liberties slow] {
  read_liberty -lib $lib
}
# The RTL's assertions use assert-else, which read_verilog rejects, so slang reads it
read_slang -j $threads --ignore-assertions --top $design -G UW_LANES=$uw_lanes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis, flat
# State machines keep the RTL's encoding, so that each register of the netlist has its RTL partner
synth -top $design -flatten -noabc -nofsm -run :check
chformal -remove
delete t:\$print
opt_clean -purge

# Clock gates on enable registers
set rtl_gates [cells_of $clock_gate_cell]
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
yosys cd $design
foreach gate [cells_of $clock_gate_cell] {
  if {$gate ni $rtl_gates} {
    connect -port $gate SCE $test_enable_port
  }
}

# The RTL's own gates must use the same test enable, or shift mode loses their registers.
foreach gate [cells_of $clock_gate_cell] {
  connect -assert -port $gate SCE $test_enable_port
}
yosys cd ..

# Flip-flop names from their outputs
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Flip-flops
dfflibmap -liberty $cell_lib {*}$dont_use -dont_use sg13g2_dfrbp_1 -dont_use sg13g2_sdf*
opt

# Scan flops replace plain ones here, so that the core is sized with their area. SCD stays open until stitching.
chtype -map sg13g2_dfrbpq_1 $scan_flop_cell
setundef -zero

# Scan enable reaches every scan flop here, since an open SCE is a free input in simulation and
# in the equivalence proof. Stitching connects only SCD.
yosys cd $design
foreach flop [cells_of $scan_flop_cell] {
  connect -port $flop SCE $scan_enable_port
}
yosys cd ..

# Logic mapped for delay at the clock
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_DIR)/scripts/abc.script -liberty $cell_lib {*}$dont_use \
  -D [expr {round($synth_clock_period_ns * 1000)}] -constr $build/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Netlist and counts
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
tee -q -o $reports/synth_stat.txt stat {*}$stat_libs

set all [llength [cells_of *]]
set buffers [llength [cells_of sg13g2_buf_*]]
set ties [llength [cells_of sg13g2_tie*]]
set macros [llength [cells_of RM_IHPSG13_*]]
set flops [llength [cells_of $scan_flop_cell]]
set gates [llength [cells_of $clock_gate_cell]]
set area_all [selection_area *]
set area_buffers [selection_area t:sg13g2_buf_*]
set area_ties [selection_area t:sg13g2_tie*]
set area_macros [selection_area t:RM_IHPSG13_*]
set area_flops [selection_area t:$scan_flop_cell]
set counts [open $reports/synth_cells.txt w]
puts $counts "uw_lanes $uw_lanes"
puts $counts "cells $all"
puts $counts "logic_cells [expr {$all - $buffers - $ties - $macros}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts [format "logic_area_um2 %.0f" [expr {$area_all - $area_buffers - $area_ties - $area_macros}]]
puts $counts [format "flop_area_um2 %.0f" $area_flops]
puts $counts [format "buffer_area_um2 %.0f" $area_buffers]
puts $counts [format "macro_area_um2 %.0f" $area_macros]
close $counts
