# Setup and hold slack of each clock at each corner, for the stages after the tree

proc report_corner_slack {file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %-5s %10s %12s %10s" clock corner check wns_ns tns_ns failing]
  foreach corner_name [sta::scenes] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_group $name -path_delay $delay -scenes $corner_name -group_path_count 1]
        if {$worst eq ""} {
          puts $out [format "%-8s %-6s %-5s %10s %12s %10s" $name $corner_name $check - - 0]
          continue
        }
        set worst_slack [get_property [lindex $worst 0] slack]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -path_delay $delay -scenes $corner_name \
                        -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
          set total [expr {$total + [get_property $path slack]}]
          incr failing
        }
        puts $out [format "%-8s %-6s %-5s %10.3f %12.3f %10d" $name $corner_name $check $worst_slack $total $failing]
      }
    }
  }
  close $out
}
