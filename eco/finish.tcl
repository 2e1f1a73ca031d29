foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# metal boxes of the changed nets' wires, by layer
set boxes [dict create]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach line [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [$block findNet [lindex [split $line \t] 0]]
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      dict lappend boxes [$layer getName] $box
    }
  }
}

# Fill keeps 0.45 um from other metal, so fill shapes closer than that to the new wires go; the rest of the
# fill stays as it was.
set space [expr {round(0.45 * [$block getDbUnitsPerMicron])}]
set removed [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $boxes $layer]} {
    continue
  }
  set rect [$fill getRect]
  foreach box [dict get $boxes $layer] {
    lassign $box x0 y0 x1 y1
    if {[$rect xMin] < $x1 + $space && [$rect xMax] > $x0 - $space && [$rect yMin] < $y1 + $space && [$rect yMax] > $y0 - $space} {
      dict incr removed $layer
      odb::dbFill_destroy $fill
      break
    }
  }
}
dict for {layer count} $removed {
  utl::info FLW 962 "$layer: $count fill shapes removed beside the new wires"
}

# the router's rule check of the whole layout
drt::check_drc -output_file $::env(ECO_DRC)

write_db $::env(ECO_ODB)
