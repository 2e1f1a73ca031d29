set block [ord::get_db_block]
set margin $::env(SAMPLE_HOLD_MARGIN)
set delay_master [[ord::get_db] findMaster $::env(SAMPLE_HOLD_CELL)]

# hold on the sample pins
# Each sample bit runs from its fixed buffer in the west margin to the partition's pin on a held net, which
# repair leaves alone. The partition takes its samples close to the pin, so where the view's hold at the pin
# leaves less than the margin, a delay cell goes into that net beside the partition's pin.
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
      set box [$iterm getBBox]
      $inst setLocation [expr {[$box xMin] - [$delay_master getWidth]}] [$box yMin]
      $inst setPlacementStatus PLACED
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
