# Port figures for the view check, used by both the flat and the model sessions

# Clock of each port, as the block's constraints give it
proc port_clock {name} {
  switch -regexp -- $name {
    {^(west_|east_|mbist_|rst_n$)} {return clk}
    {^scan_(in|out)\[[0-6]\]$} {return clk}
    {^(ahb_|hresetn$)} {return hclk}
    {^scan_(in|out)\[7\]$} {return hclk}
    {^(clk|hclk|test_mode|scan_en)$} {return ""}
    default {error "port $name has no clock in the view check"}
  }
}

proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Input delay and output delay 0 against the clock edge at its port, no uncertainty. An input's
# setup figure is then the period less its setup slack, its hold figure the negative hold slack,
# and an output's clock-to-output the period less its setup slack (latest) or its hold slack
# (earliest).
proc port_figures {ports periods} {
  set figures {}
  foreach port $ports {
    set name [get_full_name $port]
    set clock [port_clock $name]
    if {$clock eq ""} {
      continue
    }
    set period [dict get $periods $clock]
    set row {}
    foreach edge {rise fall} {
      if {[get_property $port direction] eq "input"} {
        set setup [worst_slack max -${edge}_from $port]
        set hold [worst_slack min -${edge}_from $port]
        dict set row setup_$edge [expr {$setup eq "" ? "-" : $period - $setup}]
        dict set row hold_$edge [expr {$hold eq "" ? "-" : -$hold}]
      } else {
        set latest [worst_slack max -${edge}_to $port]
        set earliest [worst_slack min -${edge}_to $port]
        dict set row latest_$edge [expr {$latest eq "" ? "-" : $period - $latest}]
        dict set row earliest_$edge [expr {$earliest eq "" ? "-" : $earliest}]
      }
    }
    dict set figures $name [list [get_property $port direction] $clock $row]
  }
  return $figures
}
