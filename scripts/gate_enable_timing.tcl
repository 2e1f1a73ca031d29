# The core reset's path into the clock gates' test enables, at one mode and corner: the worst setup and hold
# slack at each functional gate's enable, checked at the gate's own clock pin, and the worst recovery slack of
# the flip-flops' reset pins beside it. Each gate must have a path from the reset's source that is timed against
# its clock edge, with no exception on it. Lines start with FIGURE, GATE or FAIL; the shell script judges them.
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set label "${mode}_${corner}"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$::env(LEVEL) eq "top"} {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design acq_engine
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
} else {
  read_verilog $::env(PARTITION_NETLIST)
  link_design acq_group
  read_spef $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the functional clock gates: every test-enabled gate cell but the spares'
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(GATE_CELL)"] {
  set name [get_full_name $cell]
  if {![string match *spare_* $name]} {
    lappend gates $name
  }
}
puts "FIGURE gate_count_$label [llength $gates]"
if {[llength $gates] != $::env(GATE_COUNT)} {
  puts "FAIL $label: [llength $gates] functional clock gates, $::env(GATE_COUNT) expected"
}

# Each gate's enable: the worst setup path must start at the reset's source and end in the gate cell's own
# setup check against its clock pin; a path under an exception shows no library setup time.
set sources $::env(RESET_SOURCES)
set worst_setup ""
set worst_hold ""
foreach gate $gates {
  set pin "$gate/$::env(GATE_PIN)"
  foreach {delay side} {max setup min hold} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "FAIL $label: no $side path to $pin"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set matched 0
    foreach source $sources {
      if {[string match $source $start]} {
        set matched 1
      }
    }
    if {!$matched} {
      puts "FAIL $label: the worst $side path to $pin starts at $start, not at the reset's source"
    }
    if {![string is double -strict $slack]} {
      puts "FAIL $label: no $side slack at $pin"
      continue
    }
    with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $delay -format full_clock_expanded -digits 3]
    set check [expr {$side eq "setup" ? "library setup time" : "library hold time"}]
    if {[string first $check $text] < 0 || [regexp {max_delay|min_delay|multicycle|false} $text]} {
      puts "FAIL $label: the $side check at $pin is not the gate's own check against its clock"
    }
    puts [format "GATE %s %s %s %.3f from %s" $label $side $gate $slack $start]
    set worst_name "worst_$side"
    if {[set $worst_name] eq "" || $slack < [set $worst_name]} {
      set $worst_name $slack
    }
  }
}
foreach side {setup hold} {
  set worst [set worst_$side]
  if {$worst eq ""} {
    puts "FIGURE gate_enable_${side}_slack_ns_$label missing"
  } else {
    puts [format "FIGURE gate_enable_%s_slack_ns_%s %.3f" $side $label $worst]
  }
}

# recovery of the flip-flops' reset pins, beside it
set reset_pins [get_pins -hierarchical */RESET_B]
set ends [find_timing_paths -to $reset_pins -path_delay max -group_path_count 1]
if {[llength $ends] == 0} {
  puts "FIGURE recovery_slack_ns_$label missing"
} else {
  set end [lindex $ends 0]
  puts [format "FIGURE recovery_slack_ns_%s %.3f" $label [get_property $end slack]]
  puts "RECOVERY $label [get_full_name [get_property $end endpoint]] from [get_full_name [get_property $end startpoint]]"
}

# the worst gate path in full
if {[llength $gates]} {
  report_checks -to [get_pins [lmap gate $gates { string cat $gate / $::env(GATE_PIN) }]] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(REPORT)
}
