read_db $::env(ODB)
set block [ord::get_db_block]
set supply_layer [[ord::get_db_tech] findLayer TopMetal2]

# supply pins on the TopMetal2 straps
# The database's supply pins are only the grid's stubs at the die edges. The chip joins the rails on TopMetal2,
# so each pin becomes its rail's whole TopMetal2 straps, and the TopMetal1 stubs, which lie under the die-wide
# TopMetal1 obstruction, are dropped. The database is not saved.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set straps 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $supply_layer} {
        continue
      }
      odb::dbBox_create $bpin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 970 "[$bterm getName] has no TopMetal2 strap for its pin"
  }
  puts "engine_abstract_lef: [$bterm getName] pin on $straps TopMetal2 straps"
}

# every layer with wires, cells or fill is blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(LEF)
