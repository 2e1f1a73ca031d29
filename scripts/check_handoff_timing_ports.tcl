foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design acq_engine

read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITIONS) {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# the view's own constraints, as the view was written from them
set timing_view 1
set mode flow
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Each port is timed from the bare clock edge, without uncertainty, and paths between ports or clocks are left
# out, so that the slack at a pin gives its check or its clock-to-output delay alone.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_false_path -from $inputs -to $outputs

# the path of least slack among those of each path group
proc worst {paths} {
  set found ""
  foreach path $paths {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  return $found
}

proc unconstrained {time} {
  expr {![string is double -strict $time] || abs($time) > 1e20}
}

set table [open $::env(TABLE) w]
puts $table "port\tclock\tkind\trise\tfall\tslew_rise\tslew_fall\tperiod"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach other [all_clocks] {
    if {$other ne $clock} {
      set_false_path -from $other
      set_false_path -to $other
    }
  }

  # the driving cell's own delay to the pin stays outside the view, whose tables take the pin's slew instead
  foreach port $inputs {
    foreach {side kind} {max setup min hold} {
      set slews [list [get_property $port slew_${side}_rise] [get_property $port slew_${side}_fall]]
      set values {}
      foreach edge {rise fall} {
        set path [worst [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1]]
        if {$path eq "" || [unconstrained [get_property $path slack]]} {
          lappend values none
          continue
        }
        set driver [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        lappend values [expr {$side eq "max" ? $period - $slack - $driver : $driver - $slack}]
      }
      puts $table [join [list [get_full_name $port] $name $kind {*}$values {*}$slews $period] \t]
    }
  }

  foreach port $outputs {
    set late {}
    set early {}
    foreach edge {rise fall} {
      set slack [get_property $port slack_max_$edge]
      lappend late [expr {[unconstrained $slack] ? "none" : $period - $slack}]
      set slack [get_property $port slack_min_$edge]
      lappend early [expr {[unconstrained $slack] ? "none" : $slack}]
    }
    puts $table [join [list [get_full_name $port] $name output_max {*}$late 0 0 $period] \t]
    puts $table [join [list [get_full_name $port] $name output_min {*}$early 0 0 $period] \t]
  }

  foreach other [all_clocks] {
    if {$other ne $clock} {
      unset_path_exceptions -from $other
      unset_path_exceptions -to $other
    }
  }
}
close $table
