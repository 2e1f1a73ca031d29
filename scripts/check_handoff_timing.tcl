foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design acq_engine
read_spef $::env(SPEF)

# the hand-off constraints alone, without the helper that the project's own constraints source; or, for the
# same timer's figure from the source, the project's constraints in that mode with the built tree
if {[llength [info commands at_mean_arrival]]} {
  error "the session already knows at_mean_arrival, so the constraints would not be read alone"
}
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Each clock's port budgets count from one reference register. The project's constraints pick, at the one corner
# of this session, the register nearest the mean arrival; a hand-off file serves all three corners with one
# register. Each session prints the rising edge's early and late arrival at its own reference register, so that
# the two constraints' slacks may differ by the two registers' arrival difference and no more.
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no rising arrival of $clock read at [get_full_name $pin]: $text"
  }
  list $early $late
}
foreach clock {clk_core clk_pkt clk_tap} {
  if {[info exists ::env(MODE)]} {
    set budget [at_mean_arrival $clock]
    set at [lsearch -exact $budget -reference_pin]
    if {$at < 0} {
      error "the project's constraints give $clock no reference register"
    }
    set pin [lindex $budget $at+1]
  } else {
    set file [open $::env(SDC)]
    set lines [split [read $file] \n]
    close $file
    set names {}
    foreach line $lines {
      if {[regexp {^set_(input|output)_delay } $line]
          && [regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> named] && $named eq $clock} {
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
          error "a $clock budget without a reference register read: $line"
        }
        lappend names $name
      }
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
      error "the hand-off constraints give $clock [llength $names] reference registers: $names"
    }
    set pin [get_pins [lindex $names 0]]
  }
  puts "REFERENCE $clock [get_full_name $pin] [join [rising_arrival $pin $clock]]"
}

# the worst path of every path group
foreach {side name} {max setup min hold} {
  set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1] { get_property $path slack }]
  puts "SLACK $name [tcl::mathfunc::min {*}$slacks]"
}

# each port's own worst slack, for the comparison of the two constraints port by port
foreach port [concat [all_inputs] [all_outputs]] {
  puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
