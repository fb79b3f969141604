# Power sizing stage: cells off the clock network one size down where setup allows
#
# Not in the Makefile's chain: route_13 was built without it. runs/route_13.rst gives the trials
# that ran it on a copy of route_13's 8_fast.odb.
#
# signoff_12 read 50.61 mW at full load on route_13 against the goal of 50.4 mW. Repair and
# the ECO rounds sized many data cells up for paths that have slack to spare now. Each
# data cell with a smaller size of the same function, whose worst setup slack at the slow
# corner is at least size_slack in all three settings of the test controls, takes that smaller
# size. Endpoints that then fall under setup_target get their swapped cells back, worst path
# first, and the changed nets are routed again. Downsizing only slows data paths, so hold
# gets better except through the clock pin load of a smaller flip-flop, which the fast-corner
# session after this stage lists.
#   POWER_STEP=size   slow corner alone, on the sign-off command's extraction of 8_close with
#                     placement estimates for the nets of the fast-corner hold stage: the
#                     swaps, their reversals and the routing; 8_power.odb
#   POWER_STEP=check  fast corner alone on 8_power.odb with placement estimates for the
#                     rerouted nets: every endpoint under 0 ns of hold, into
#                     reports/power_hold.txt; the stage fails if there is one
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/macro.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/scripts/slack.tcl
source $::env(DESIGN_SETUP)
set build $::env(BUILD_DIR)
set reports $build/reports
set step $::env(POWER_STEP)
set ::clock_tree_built 1

set size_slack 0.10
set setup_target 0.02
set settings {{0 0} {1 1} {1 0}}

proc open_one_corner {role odb} {
  global timing_corners corner_names build
  set timing_corners [list $role]
  open_stage $odb
  estimate_parasitics -placement
  set spef $build/fast_parasitics/parasitics/[dict get $corner_names $role].spef
  if {![file exists $spef]} {
    error "power_size: no parasitics for the $role corner ($spef)"
  }
  read_spef $spef
  # The port budgets count from the mean clock arrival when the SDC is read (fast_hold.tcl)
  read_sdc $::env(SDC_FILE)
}
proc set_test_controls {setting} {
  global test_control_ports
  foreach port $test_control_ports value $setting {
    set_case_analysis $value [get_ports $port]
  }
}

if {$step eq "check"} {
  open_one_corner fast $build/8_power.odb
  report_corner_slack $reports/power_slack_fast.txt
  set out [open $reports/power_hold.txt w]
  set misses 0
  foreach setting $settings {
    set_test_controls $setting
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      puts $out [format "%s %.4f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] $setting]
      incr misses
    }
  }
  close $out
  if {$misses > 0} {
    error "power_size: $misses hold misses at the fast corner alone ($reports/power_hold.txt)"
  }
  puts "power_size: no hold miss at the fast corner alone"
  exit
}
if {$step ne "size"} {
  error "power_size: unknown POWER_STEP $step"
}

open_one_corner slow $build/8_fast.odb
set block [ord::get_db_block]
file delete -force $reports/power_drc.rpt
report_corner_slack $reports/power_slack_before.txt

set routed [routed_cells]
set routed_pins [routed_nets]

# Candidates: data cells with a smaller size of the same function
set families {a21o a21oi and2 and3 and4 buf inv mux2 nand2 nand2b nor2 nor2b nor3 nor4 or2 or3 or4 sdfrbpq}
set ladders {buf {1 2 4 8 16} inv {1 2 4 8 16}}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(\w+?)_(\d+)$} $master - family size] || $family ni $families || $size == 1} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  if {[dict exists $ladders $family]} {
    set ladder [dict get $ladders $family]
    set smaller sg13g2_${family}_[lindex $ladder [expr {[lsearch $ladder $size] - 1}]]
  } else {
    set smaller sg13g2_${family}_1
  }
  dict set candidates [$inst getName] [list $master $smaller "[$inst getName]/[[$output getMTerm] getName]"]
}

# Worst setup slack through each candidate's output in the three settings
set worst {}
foreach setting $settings {
  set_test_controls $setting
  dict for {name candidate} $candidates {
    set slack [get_property [get_pins [lindex $candidate 2]] slack_max]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
}
set swapped {}
dict for {name candidate} $candidates {
  if {[dict get $worst $name] >= $size_slack} {
    replace_cell [get_cells $name] [lindex $candidate 1]
    dict set swapped $name [lindex $candidate 0]
  }
}
puts "power_size: [dict size $swapped] of [dict size $candidates] candidates one size down"

# Swapped cells back on the paths to endpoints under the target: on each such path the swapped
# cell with the longest delay, then the paths timed again
set restored 0
for {set pass 0} {$pass < 30} {incr pass} {
  set back {}
  foreach setting $settings {
    set_test_controls $setting
    foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set longest ""
      set longest_delay -1.0
      set previous ""
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne "" && ![$pin is_top_level_port]} {
          set name [get_full_name [$pin instance]]
          set delay [expr {$arrival - $previous}]
          if {[dict exists $swapped $name] && $delay > $longest_delay} {
            set longest $name
            set longest_delay $delay
          }
        }
        set previous $arrival
      }
      if {$longest ne ""} {
        dict set back $longest 1
      }
    }
  }
  foreach name [dict keys $back] {
    replace_cell [get_cells $name] [dict get $swapped $name]
    dict unset swapped $name
  }
  puts "power_size: pass $pass, [dict size $back] cells restored"
  incr restored [dict size $back]
  if {[dict size $back] == 0} {
    break
  }
}

# Paths still under the target after those passes get every swapped cell on them back
for {set pass 0} {$pass < 6} {incr pass} {
  set back 0
  foreach setting $settings {
    set_test_controls $setting
    foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100000 \
                    -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [dict get $swapped $name]
          dict unset swapped $name
          incr back
        }
      }
    }
  }
  puts "power_size: last pass $pass, $back cells restored"
  incr restored $back
  if {$back == 0} {
    break
  }
}
set_test_controls {0 0}
set out [open $reports/power_cells.txt w]
dict for {name master} $swapped {
  puts $out "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $out
puts "power_size: [dict size $swapped] cells one size down, $restored restored"
report_corner_slack $reports/power_slack_sized.txt

if {[dict size $swapped] > 0} {
  remove_fillers
  reroute_changes $routed $routed_pins power $reports
  estimate_parasitics -placement
  read_spef $build/fast_parasitics/parasitics/[dict get $corner_names slow].spef
} else {
  file copy $reports/fast_drc.rpt $reports/power_drc.rpt
}
report_corner_slack $reports/power_slack_after.txt
save_stage 8_power
