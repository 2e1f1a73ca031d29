# the clock gates' subtrees balanced to the main tree, before repair
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] engine_gate_balance.tcl]

source [file join [file dirname [info script]] engine_cts_repair.tcl]
