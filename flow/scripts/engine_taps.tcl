set block [ord::get_db_block]
set ::tap_dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set vdd [$block findNet VDD]

proc to_dbu {value} {
  return [expr {round($value * $::tap_dbu)}]
}

# openings in the VDD edge straps where a VSS stub crosses them
# The straps are cut into pieces around each opening. An opening over a VDD via would leave the via without its
# TopMetal2, so that stops the flow.
foreach stub $::tap_stubs {
  lassign $stub net x0 y0 x1 y1 tap_y edge
  if {$net ne "VSS"} {
    continue
  }
  lassign [dict get $::tap_edge_straps $edge] strap_y0 strap_y1
  set open_x0 [to_dbu [expr {$x0 - $::tap_clearance}]]
  set open_x1 [to_dbu [expr {$x1 + $::tap_clearance}]]
  set cut 0
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] < [to_dbu $strap_y0] || [$box yMin] > [to_dbu $strap_y1]} {
        continue
      }
      if {[$box xMax] <= $open_x0 || [$box xMin] >= $open_x1} {
        continue
      }
      if {[$box isVia]} {
        utl::error FLW 921 "a VDD via at ([expr {[$box xMin] / double($::tap_dbu)}], [expr {[$box yMin] / double($::tap_dbu)}]) lies in the opening for the VSS tap at $x0 um"
      }
      if {[$box getTechLayer] ne $top_layer} {
        continue
      }
      set pieces {}
      if {[$box xMin] < $open_x0} {
        lappend pieces [list [$box xMin] $open_x0]
      }
      if {[$box xMax] > $open_x1} {
        lappend pieces [list $open_x1 [$box xMax]]
      }
      set box_y0 [$box yMin]
      set box_y1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $top_layer [lindex $piece 0] $box_y0 [lindex $piece 1] $box_y1 $shape
      }
      incr cut
    }
  }
  if {$cut != 1} {
    utl::error FLW 922 "the VSS tap at $x0 um on the $edge edge opened $cut VDD edge straps, not one"
  }
}

# stubs from the outline to each rail's edge strap
foreach stub $::tap_stubs {
  lassign $stub net x0 y0 x1 y1 tap_y edge
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $top_layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] STRIPE
}

# the taps, for sign-off's drop analysis and the flow's own
set taps [dict create VDD {} VSS {}]
foreach stub $::tap_stubs {
  lassign $stub net x0 y0 x1 y1 tap_y edge
  dict lappend taps $net [list [expr {($x0 + $x1) / 2.0}] $tap_y]
}
set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml "# taps of the top's grid at the die edge, written by flow/scripts/engine_taps.tcl at the floorplan"
puts $toml {[power]}
dict for {net points} $taps {
  set entries {}
  foreach point $points {
    lappend entries [format {["TopMetal2", %.2f, %.2f]} {*}$point]
  }
  puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $toml
foreach net {VDD VSS} {
  set vsrc [open $::env(RESULTS_DIR)/power_sources_$net.vsrc w]
  foreach point [dict get $taps $net] {
    puts $vsrc [format {%.2f,%.2f,10,%s} {*}$point [expr {$net eq "VDD" ? 1.2 : 0.0}]]
  }
  close $vsrc
}
