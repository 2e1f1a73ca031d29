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

# the worst path of every path group
foreach {side name} {max setup min hold} {
  set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1] { get_property $path slack }]
  puts "SLACK $name [tcl::mathfunc::min {*}$slacks]"
}

# each port's own worst slack, for the comparison of the two constraints port by port
foreach port [concat [all_inputs] [all_outputs]] {
  puts "PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
