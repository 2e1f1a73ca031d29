set block [ord::get_db_block]
set margin $::env(SAMPLE_HOLD_MARGIN)
set delay_master [[ord::get_db] findMaster $::env(SAMPLE_HOLD_CELL)]

# hold on the sample pins
# Each sample bit runs from its fixed buffer in the west margin to the partition's pin on a held net, which
# repair leaves alone. The partition takes its samples close to the pin, so where the view's hold at the pin
# leaves less than the margin, a delay cell goes into that net beside the sample buffer.
# cells in the west margin by row; the decap and fill that the floorplan put there (margin_*) give way
set ::margin_cells [dict create]
set margin_limit [expr {200 * [$block getDbUnitsPerMicron]}]
foreach other [$block getInsts] {
  set box [$other getBBox]
  if {[$box xMin] < $margin_limit} {
    dict lappend ::margin_cells [$box yMin] [list [$box xMin] [$box xMax] $other]
  }
}
set ::fill_master [[ord::get_db] findMaster sg13g2_fill_1]

# first x from start on the row at y where width is free of cells other than margin decap and fill, which
# are taken out and their room beyond the new cell filled again
proc take_site {y start width orient} {
  set x $start
  set moved 1
  set spans [expr {[dict exists $::margin_cells $y] ? [dict get $::margin_cells $y] : {}}]
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high inst
      if {$inst ne "" && [string match margin_* [$inst getName]]} {
        continue
      }
      if {$low < $x + $width && $high > $x} {
        set x $high
        set moved 1
      }
    }
  }
  set end [expr {$x + $width}]
  set kept {}
  foreach span $spans {
    lassign $span low high inst
    if {$inst ne "" && [string match margin_* [$inst getName]] && $low < $x + $width && $high > $x} {
      set end [expr {max($end, $high)}]
      odb::dbInst_destroy $inst
      continue
    }
    lappend kept $span
  }
  lappend kept [list $x [expr {$x + $width}] ""]
  set step [$::fill_master getWidth]
  for {set fill [expr {$x + $width}]} {$fill < $end} {incr fill $step} {
    set cell [odb::dbInst_create [ord::get_db_block] $::fill_master "margin_hold_fill_[incr ::hold_fills]"]
    $cell setOrient $orient
    $cell setLocation $fill $y
    $cell setPlacementStatus FIRM
    lappend kept [list $fill [expr {$fill + $step}] $cell]
  }
  dict set ::margin_cells $y $kept
  return $x
}
set ::hold_fills 0

set added 0
# a round adds at most one cell to each pin, and the pins are timed again before the next
for {set round 0} {$round < $::env(SAMPLE_HOLD_ROUNDS)} {incr round} {
  set added_now 0
  for {set k 0} {$k < 4} {incr k} {
    set partition [$block findInst u_group$k]
    foreach iterm [$partition getITerms] {
      if {![string match grp_sample* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin "u_group$k/[[$iterm getMTerm] getName]"
      set slack [get_property [get_pins $pin] slack_min]
      if {$slack >= $margin} {
        continue
      }
      set net [$iterm getNet]
      set name "sample_hold_${k}_$added"
      set inst [odb::dbInst_create $block $delay_master $name]
      # on the driver's row in the margin, east of it; the partition leaves no row at its pin, and the detailed
      # placer took such cells to the top's column, 2.3 mm east
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        utl::error FLW 977 "sample_hold: $pin has no driver"
      }
      set y [[$driver getBBox] yMin]
      set x [take_site $y [[$driver getBBox] xMax] [$delay_master getWidth] [$driver getOrient]]
      $inst setOrient [$driver getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set delayed [odb::dbNet_create $block ${name}_net]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $delayed
      [$inst findITerm A] connect $net
      $net setDoNotTouch 1
      [$inst findITerm X] connect $delayed
      $inst setDoNotTouch 1
      $delayed setDoNotTouch 1
      utl::info FLW 975 [format "sample_hold: %s had %.3f ns of hold, %s added" $pin $slack $name]
      incr added
      incr added_now
    }
  }
  if {!$added_now} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 976 "sample_hold: $added delay cells on the sample pins"
report_worst_slack -min -digits 3
