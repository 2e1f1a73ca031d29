set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one spare group: two flops, a NAND, a NOR, two inverters and a clock gate, with a tie cell of each value
set group_masters {
  flop_0 sg13g2_dfrbpq_1
  flop_1 sg13g2_dfrbpq_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  gate sg13g2_slgcp_1
  tie_low sg13g2_tielo
  tie_high sg13g2_tiehi
}
set group_area 0.0
set group_width 0.0
foreach {role name} $group_masters {
  set master [$db findMaster $name]
  set width [expr {[$master getWidth] / double($dbu)}]
  set group_area [expr {$group_area + $width * [$master getHeight] / double($dbu)}]
  set group_width [expr {$group_width + $width}]
}

# cell area without the SRAMs
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# grid: the fewest groups that keep one within reach of every point of the core, measured along x plus y
# from the centre of each tile, and at least the area share
set reach $::env(SPARE_REACH)
set wanted [expr {int(ceil($::env(SPARE_SHARE) * $cell_area / $group_area))}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set best {}
for {set rows 1} {$rows <= 20} {incr rows} {
  set left [expr {$reach - $core_height / (2.0 * $rows)}]
  if {$left <= 0} {
    continue
  }
  set columns [expr {int(ceil($core_width / (2.0 * $left)))}]
  set columns [expr {max($columns, int(ceil(double($wanted) / $rows)))}]
  if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
    set best [list $rows $columns]
  }
}
lassign $best rows columns
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $rows}]

# keep-outs of the SRAMs; a tile centre inside one moves to just below it
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}

set clock_net [[$block findBTerm clk_core] getNet]
set site_width 0.48
set row_height 3.78
# one group of the cells above, from (x, y) to the east
# (hooks run inside a procedure, so it takes what it needs as arguments or from the database)
proc place_group {prefix x y group_masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm clk_core] getNet]
  set cells [dict create]
  foreach {role name} $group_masters {
    set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_$role"]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    dict set cells $role $inst
  }

  # inputs tied; the flops are clocked so that the tree and the timer see them as registers
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  [[dict get $cells tie_low] findITerm L_LO] connect $low
  [[dict get $cells tie_high] findITerm L_HI] connect $high
  foreach role {flop_0 flop_1} {
    set flop [dict get $cells $role]
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm CLK] connect $clock_net
  }
  foreach {role pins} {nand {A B} nor {A B} inv_0 A inv_1 A gate {CLK GATE SCE}} {
    foreach pin $pins {
      [[dict get $cells $role] findITerm $pin] connect $low
    }
  }

  # The flops stay free of dont_touch until the tree is built, since the tree builder stops on one.
  foreach role {nand nor inv_0 inv_1 gate tie_low tie_high} {
    [dict get $cells $role] setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

set count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $tile_width - $group_width / 2}]
    set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $tile_height}]
    foreach box $keepouts {
      set inside_x [expr {$x + $group_width > [$box xMin] / double($dbu) && $x < [$box xMax] / double($dbu)}]
      if {$inside_x && $y >= [$box yMin] / double($dbu)} {
        set y [expr {[$box yMin] / double($dbu) - $row_height}]
      }
    }
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {[$core yMin] / double($dbu) + floor(($y - [$core yMin] / double($dbu)) / $row_height) * $row_height}]

    place_group "spare_${row}_${column}" $x $y $group_masters
    incr count
  }
}

# With SPARE_GAP_GROUPS set, a gap between two SRAM keep-outs side by side holds rows, and a grid tile whose
# centre falls inside a keep-out moves its group below it; each such gap without a group then gets one in its
# middle, so that cells placed deep in the gap keep a group within reach.
if {[info exists ::env(SPARE_GAP_GROUPS)] && $::env(SPARE_GAP_GROUPS)} {
  set boxes [lsort -integer -index 0 [lmap box $keepouts { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
  set gap 0
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lassign $left -> y0 x0 y1
    set x1 [lindex $right 0]
    if {$x1 - $x0 < $group_width * $dbu || [lindex $right 1] != $y0} {
      continue
    }
    set taken 0
    foreach inst [$block getInsts] {
      if {[string match spare_*_flop_0 [$inst getName]]} {
        lassign [$inst getLocation] ix iy
        if {$ix >= $x0 && $ix + $group_width * $dbu <= $x1 && $iy >= $y0} {
          set taken 1
        }
      }
    }
    if {$taken} {
      continue
    }
    set x [expr {round((($x0 + $x1) / 2.0 / $dbu - $group_width / 2) / $site_width) * $site_width}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set y [expr {[$core yMin] / double($dbu) + floor(($y - [$core yMin] / double($dbu)) / $row_height) * $row_height}]
    place_group "spare_gap_$gap" $x $y $group_masters
    incr count
    utl::info FLW 971 [format "spares: group spare_gap_%d in the gap from %.1f to %.1f um, at (%.2f, %.2f)" \
      $gap [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $x $y]
    incr gap
  }
}
global_connect
detailed_placement

set share [expr {100.0 * $count * $group_area / $cell_area}]
puts [format "spares: %d groups on a %d x %d grid, tiles %.1f x %.1f um, %.0f um2 or %.2f%% of %.0f um2 of cells" \
  $count $columns $rows $tile_width $tile_height [expr {$count * $group_area}] $share $cell_area]
