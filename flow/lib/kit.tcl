# Kit view lookup, plain Tcl for Yosys and OpenROAD

# Macro views come from the PDK's SRAM folder first. The flow platform's copy of the 256x64 Liberty
# gives A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
proc macro_view {master kind {corner ""}} {
  global platform_dir sram_dir
  foreach dir [list $sram_dir $platform_dir] {
    if {$kind eq "lib"} {
      set path $dir/lib/${master}_$corner.lib
    } else {
      set path $dir/$kind/$master.$kind
    }
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master $corner in the kit"
}

proc cell_liberty {role} {
  global platform_dir corner_names
  return $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $role].lib
}

proc macro_liberties {role} {
  global macro_masters macro_corner_names
  set paths {}
  foreach master $macro_masters {
    lappend paths [macro_view $master lib [dict get $macro_corner_names $role]]
  }
  return $paths
}
