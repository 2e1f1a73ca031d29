foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the nets of the edit, from its record
set drawn [dict create]
set record [open $::env(ECO_RECORD)]
gets $record
while {[gets $record line] >= 0} {
  dict set drawn [lindex [split $line \t] end] 1
}
close $record

# only their wires are drawn, over the cells, without fill and the upper layers
foreach net [$block getNets] {
  if {![dict exists $drawn [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set hidden {}
foreach layer {Metal1 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}

# one picture a port, around its wires
set areas [open $::env(AREAS)]
while {[gets $areas line] >= 0} {
  set port [lindex $line 0]
  save_image -area [lrange $line 1 4] -width 900 {*}$hidden [file join $::env(IMAGES) acq_engine_eco_$port.png]
}
close $areas
