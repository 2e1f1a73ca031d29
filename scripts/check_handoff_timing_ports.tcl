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

# The timer loses the points of the path ends that it numbers from 1024 to 2047 in a session, and reports their
# arrival missing. The query is then repeated, which numbers its path end anew.
proc start_arrival {path query} {
  for {set attempt 0} {$attempt < 2048} {incr attempt} {
    if {![catch {get_property [lindex [get_property $path points] 0] arrival} arrival]} {
      return $arrival
    }
    set path [worst [{*}$query]]
  }
  error "no path points read after $attempt queries: $query"
}

set table [open $::env(TABLE) w]
puts $table "port\tclock\tkind\tclock_edge\trise\tfall\tslew_rise\tslew_fall\tperiod"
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

  # The driving cell's own delay to the pin stays outside the view, whose tables take the pin's slew instead.
  # A row is written for each clock edge that captures, as the view has an arc for each.
  foreach port $inputs {
    foreach {side kind} {max setup min hold} {
      set slews [list [get_property $port slew_${side}_rise] [get_property $port slew_${side}_fall]]
      foreach capture {rise fall} {
        set values {}
        foreach edge {rise fall} {
          set query [list find_timing_paths -${edge}_from $port -${capture}_to $clock -path_delay $side -group_path_count 1]
          set path [worst [{*}$query]]
          if {$path eq "" || [unconstrained [get_property $path slack]]} {
            lappend values none
            continue
          }
          set slack [get_property $path slack]
          set driver [start_arrival $path $query]
          lappend values [expr {$side eq "max" ? $period - $slack - $driver : $driver - $slack}]
        }
        if {$values ne {none none}} {
          puts $table [join [list [get_full_name $port] $name $kind $capture {*}$values {*}$slews $period] \t]
        }
      }
    }
  }

  # A row is written for each clock edge that launches. Where one edge launches, the port's slack is that
  # edge's, and where both do, each edge's paths are timed apart.
  foreach port $outputs {
    set slacks {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        lappend slacks [expr {[unconstrained $slack] ? "none" : $slack}]
      }
    }
    if {$slacks eq {none none none none}} {
      continue
    }
    set launches {}
    foreach launch {rise fall} {
      if {[llength [find_timing_paths -${launch}_from $clock -to $port -path_delay min_max -group_path_count 1]] > 0} {
        lappend launches $launch
      }
    }
    foreach launch $launches {
      if {[llength $launches] > 1} {
        set slacks {}
        foreach side {max min} {
          foreach edge {rise fall} {
            set path [worst [find_timing_paths -${launch}_from $clock -${edge}_to $port -path_delay $side -group_path_count 1]]
            lappend slacks [expr {$path eq "" || [unconstrained [get_property $path slack]] ? "none" : [get_property $path slack]}]
          }
        }
      }
      set late [lmap slack [lrange $slacks 0 1] {expr {$slack eq "none" ? "none" : $period - $slack}}]
      set early [lrange $slacks 2 3]
      puts $table [join [list [get_full_name $port] $name output_max $launch {*}$late 0 0 $period] \t]
      puts $table [join [list [get_full_name $port] $name output_min $launch {*}$early 0 0 $period] \t]
    }
  }

  foreach other [all_clocks] {
    if {$other ne $clock} {
      unset_path_exceptions -from $other
      unset_path_exceptions -to $other
    }
  }
}
close $table
