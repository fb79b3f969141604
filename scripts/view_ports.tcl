# Port figures of the view check, shared by its sessions and by the views sessions that resolve the SDC

# A hand-off SDC, read as the chip's tools read it
# The chip has the views and the kit and nothing of this flow, so a file that the SDC sources
# from outside the views folder stops the check, even where that file exists on this machine.
proc read_view_sdc {sdc views} {
  set ::view_sdc [list $sdc $views]
  rename ::source ::view_check_source
  proc ::source {args} {
    lassign $::view_sdc sdc views
    set path [file normalize [lindex $args end]]
    if {$path ne [file normalize $sdc] && ![string match [file normalize $views]/* $path]} {
      puts "VIEW CHECK FAILED: $sdc sources [lindex $args end], which is outside $views"
      exit 1
    }
    uplevel 1 [list ::view_check_source {*}$args]
  }
  read_sdc $sdc
  rename ::source ""
  rename ::view_check_source ::source
}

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

# Port budgets as timed: the latest and earliest arrival at every signal port, the required
# time at every output, and the worst setup and hold slack of the paths from every input, for
# both edges. An input's arrival carries its delay and reference pin, its slack also its driver,
# and an output's arrival its load. "-" stands where the timer has no path.
proc port_budgets {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set budgets {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set row {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        set arrival -
        set required -
        if {$path ne "NULL"} {
          set arrival [format %.4f [sta::time_sta_ui [$path arrival]]]
          set required [format %.4f [sta::time_sta_ui [$path required]]]
        }
        dict set row arrival_${side}_$edge $arrival
        if {$direction eq "output"} {
          dict set row required_${side}_$edge $required
        } else {
          set slack [worst_slack $side -${edge}_from $port]
          if {$slack ne ""} {
            set slack [format %.4f $slack]
          }
          dict set row slack_${side}_$edge [expr {$slack eq "" ? "-" : $slack}]
        }
      }
    }
    dict set budgets $name [list $direction $row]
  }
  return $budgets
}

proc write_port_budgets {file references budgets} {
  set out [open $file w]
  dict for {clock pin} $references {
    puts $out [list reference $clock $pin]
  }
  dict for {name entry} $budgets {
    puts $out [list port $name {*}$entry]
  }
  close $out
}
