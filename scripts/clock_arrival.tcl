# Mean clock arrival at the top's own rising-edge registers, for each clock, at one corner, in one mode, from a
# final database and its extracted parasitics. This is the arrival that the port budgets count from. One corner
# is loaded per session, as in corner_slack.tcl.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clocks [lsort [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]]
if {![llength $clocks]} { error "clock_arrival: no clock in the constraints" }
foreach clock $clocks {
  set sinks [::clock_arrival::sinks $clock]
  if {[dict size $sinks] != 1} { error "clock_arrival: $clock has arrivals at [dict size $sinks] corners, expected one" }
  set pins [lindex $sinks 1]
  if {![dict size $pins]} { error "clock_arrival: $clock reaches no register" }
  puts [format "ARRIVAL %s %s %s registers %d mean %.4f" $::env(CORNER) $::env(MODE) $clock [dict size $pins] \
    [::clock_arrival::mean $pins]]
}
