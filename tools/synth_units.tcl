# gatesyn tools/synth_units.tcl TOP OUT_DIR SDC FILE..
# synth.tcl as it stands, with every module kept for a count of cells by unit. With -across the logic is
# optimised over the module borders as in the flat run and grouped into modules afterwards, so the counts match
# the flat run's but for a few buffers at the borders. The layout never reads this netlist.
rename link_design link_design_flat
proc link_design args {
  set_keep_hierarchy -all -across
  link_design_flat {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# cells by module
stat
