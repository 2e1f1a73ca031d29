read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets that carry test_mode, with their polarity, through the buffers and inverters from its port
set carriers [dict create]
set queue [list [list [[$block findBTerm test_mode] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  dict set carriers [$net getName] $inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_of {inst} {
  lmap value [$inst getLocation] { expr {double($value) / $::dbu} }
}

# spare groups whose gates are all still tied, and the centre of each group, between its cells' centres
set groups [dict create]
set bounds [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+)_(flop_0|flop_1|nand|nor|inv_0|inv_1|gate|tie_low|tie_high)$} [$inst getName] -> group role]} {
    continue
  }
  if {$role in {nand nor inv_0 inv_1}} {
    dict set groups $group $role $inst
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {![dict exists $bounds $group]} {
    dict set bounds $group [list $x $y $x $y]
  }
  lassign [dict get $bounds $group] x0 y0 x1 y1
  dict set bounds $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set centres [dict map {group box} $bounds {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]

# The specification keeps a spare group within reach of every cell (along x plus y, from the cell's centre to
# the group's), and a group with a used cell no longer counts as one. For each cell of the top, the groups
# within reach; fill, decap and the partitions are no such cells.
set reach $::env(SPARE_REACH)
set covers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set near {}
  dict for {group centre} $centres {
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
      lappend near $group
    }
  }
  lappend covers $near
}

# whether every cell keeps a group within reach once the given groups are used
proc covered {used} {
  foreach near $::covers {
    set kept 0
    foreach group $near {
      if {$group ni $used} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      return 0
    }
  }
  return 1
}
# the layers that the ECO may change
set layers [dict create]
foreach name $::env(ECO_LAYERS) {
  dict set layers $name 1
}

# each wire segment of a net, as {layer xmin ymin xmax ymax}
proc segments {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend found [list [$layer getName] $x $y $x $y via]
      }
    } else {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $found
}

proc unused {group cells} {
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_low"} {
        return 0
      }
    }
  }
  if {[dict size $cells] != 4} {
    return 0
  }
  # a tie wire on a layer that the ECO keeps would change that mask once it is routed anew
  foreach segment [segments [[ord::get_db_block] findNet ${group}_low]] {
    if {![dict exists $::layers [lindex $segment 0]]} {
      return 0
    }
  }
  return 1
}

set changed {}
set taps [dict create]
set record [open $::env(ECO_RECORD) w]
puts $record "port\tgroup\tcell\tmaster\tx\ty\tpin\tnet"

# The three ports, each with its own buffer, and for each the nearest unused groups that it may take. Of
# those, the set of one group a port with the least distance from the buffers in all is taken that leaves
# every cell within reach of a group still free.
set ports {trk_load pkt_rx_ready pkt_tx_valid}
set choices {}
foreach port $ports {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set candidates {}
  dict for {group cells} $groups {
    if {[unused $group $cells] && [covered [list $group]]} {
      lappend candidates [list [distance [place_of $buffer] [place_of [dict get $cells nand]]] $group]
    }
  }
  lappend choices [lrange [lsort -real -index 0 $candidates] 0 7]
}
set sets {}
foreach first [lindex $choices 0] {
  foreach second [lindex $choices 1] {
    foreach third [lindex $choices 2] {
      set picked [list [lindex $first 1] [lindex $second 1] [lindex $third 1]]
      if {[llength [lsort -unique $picked]] == 3} {
        lappend sets [list [expr {[lindex $first 0] + [lindex $second 0] + [lindex $third 0]}] $picked]
      }
    }
  }
}
set picked {}
foreach candidate [lsort -real -index 0 $sets] {
  if {[covered [lindex $candidate 1]]} {
    set picked [lindex $candidate 1]
    break
  }
}
if {![llength $picked]} {
  utl::error FLW 963 "no set of spare groups leaves every cell within $reach um of a free group"
}

foreach port $ports group $picked {
  # the port's own buffer and the group taken for it
  set port_net [[$block findBTerm $port] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set apart [distance [place_of $buffer] [place_of [dict get $groups $group nand]]]
  set cells [dict get $groups $group]
  set nand [dict get $cells nand]
  set inverter [dict get $cells inv_1]
  set driver [dict get $cells inv_0]

  # the nearest wire that carries test_mode itself; the branch joins it at a via on a layer that the ECO
  # routes on, so that the old wire and the new one meet at a point of both
  lassign [place_of $inverter] x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  dict for {name inverted} $carriers {
    if {$inverted || $name eq "test_mode"} {
      continue
    }
    foreach segment [segments [$block findNet $name]] {
      lassign $segment layer px py - - kind
      if {$kind ne "via" || $layer ni $::env(ECO_ROUTING_LAYERS)} {
        continue
      }
      set far [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $far < [lindex $best 0]} {
        set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
        set best [list $far $name [list $layer $px $py $half]]
      }
    }
  }
  lassign $best far test_name join
  set test_net [$block findNet $test_name]
  if {![dict exists $taps $test_name] || $join ni [dict get $taps $test_name]} {
    dict lappend taps $test_name $join
  }

  # port = signal and not test_mode, with the group's inverter as the port's new driver
  set tie [$block findNet ${group}_low]
  $tie setDoNotTouch 0
  foreach inst [list $nand $inverter $driver] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
  }
  [$buffer findITerm X] disconnect
  set buffered [odb::dbNet_create $block eco_${port}_buffered]
  set hold [odb::dbNet_create $block eco_${port}_hold]
  set held [odb::dbNet_create $block eco_${port}_held_n]
  [$buffer findITerm X] connect $buffered
  [$nand findITerm A] connect $buffered
  [$inverter findITerm A] connect $test_net
  [$inverter findITerm Y] connect $hold
  [$nand findITerm B] connect $hold
  [$nand findITerm Y] connect $held
  [$driver findITerm A] connect $held
  [$driver findITerm Y] connect $port_net
  foreach inst [list $nand $inverter $driver] {
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1

  # the port net and the tie net are routed anew; the test_mode net keeps its wire and gains a branch
  foreach net [list $port_net $tie] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend changed [$port_net getName] [$tie getName] [$buffered getName] [$hold getName] [$held getName] [$test_net getName]
  foreach inst [list $inverter $nand $driver] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        puts $record [join [list $port $group [$inst getName] [[$inst getMaster] getName] {*}[place_of $inst] [[$iterm getMTerm] getName] [[$iterm getNet] getName]] \t]
      }
    }
  }
  utl::info FLW 960 [format "%s: %s (%.0f um from its buffer %s), test_mode from %s, joined %.0f um from the group on %s, driver %s" \
    $port $group $apart [$buffer getName] $test_name [expr {$far / double($dbu)}] [lindex $join 0] [$driver getName]]
}
close $record

set out [open $::env(ECO_NETS) w]
foreach name [lsort -unique $changed] {
  if {[dict exists $taps $name]} {
    puts $out "$name\t[join [dict get $taps $name] \t]"
  } else {
    puts $out $name
  }
}
close $out
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
