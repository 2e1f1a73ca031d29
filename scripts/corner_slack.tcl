# Worst setup and hold slack of a final database at one corner, in the layout's own mode, with its extracted
# parasitics. One corner is loaded per session, as sign-off times them: with two loaded, the port budgets'
# reference register is chosen for both corners at once, which moves the fast corner's input and output delays.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The port budgets' reference register is picked from the clock arrivals when the constraints are read, so the
# parasitics come first; they are read again after the constraints, which set the ports' loads.
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# slack and totals in seconds, as the timer keeps them
foreach {kind delay} {setup max hold min} {
  puts [format "CHECK corner %s %s %.6e %.6e %d" $::env(CORNER) $kind [sta::worst_slack_cmd $delay] \
    [sta::total_negative_slack_cmd $delay] [sta::endpoint_violation_count $delay]]
}
report_checks -path_delay min_max -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
