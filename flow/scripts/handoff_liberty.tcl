foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design acq_engine

# parasitics, the partitions' under each instance
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITIONS) {
  read_spef -path $instance $::env(PARTITION_SPEF)
}

# The layout's mode leaves every test pin free, so the view carries the arcs of all three modes, and the clock
# pins have no driver, which would count into every arc.
set timing_view 1
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY)_$::env(CORNER) $::env(LIBERTY)
