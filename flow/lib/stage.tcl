# Stage start, end and timing summary for OpenROAD

proc read_kit {} {
  global tech_lef cell_lef macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef [macro_view $master lef]
  }
  read_libraries
}

proc read_libraries {} {
  global timing_corners
  if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach role $timing_corners {
      read_liberty -corner $role [cell_liberty $role]
      foreach lib [macro_liberties $role] {
        read_liberty -corner $role $lib
      }
    }
  } else {
    set role [lindex $timing_corners 0]
    read_liberty [cell_liberty $role]
    foreach lib [macro_liberties $role] {
      read_liberty $lib
    }
  }
}

# Timing settings that every stage after synthesis shares
proc apply_timing_settings {} {
  global rc_script derate_early derate_late dont_use_cells
  source $rc_script
  set_timing_derate -early $derate_early -cell_delay
  set_timing_derate -late $derate_late -cell_delay
  set_timing_derate -early $derate_early -net_delay
  set_timing_derate -late $derate_late -net_delay
  set_dont_use $dont_use_cells
}

proc open_stage {odb} {
  global threads signal_layers clock_layers
  set_thread_count $threads
  read_libraries
  read_db $odb
  read_sdc $::env(SDC_FILE)
  apply_timing_settings
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# Worst and total negative setup slack of each clock's endpoints. A path list is read before the
# next find_timing_paths, which frees it.
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-8s %10s %12s %10s" clock wns_ns tns_ns failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    if {$worst eq ""} {
      puts $out [format "%-8s %10s %12s %10s" $name - - 0]
      continue
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts $out [format "%-8s %10.3f %12.3f %10d" $name $worst_slack $total $failing]
  }
  close $out
}
