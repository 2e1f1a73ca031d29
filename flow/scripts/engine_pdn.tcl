source [file join [file dirname [info script]] engine_geometry.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# cell rails, only where the top column has rows
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# north-south trunks on TopMetal1, a VDD strap west of a VSS strap
# Widths come from the drop budget, derived in the flow's README: the partition's lanes carry most of the
# partitions' current, the west margin and the top column the rest.
set trunk_spacing 4.0
set lane_trunk_width 18.0
set trunks [list [expr {$partition_x / 2.0}] 10.0]
foreach center $::env(TRUNK_LANE_CENTERS) {
  lappend trunks [expr {$partition_x + $center}] $lane_trunk_width
}

# the top column has narrower pairs closer together, so that every rail meets a via stack every 60 um or so
set column_width [expr {$column_x1 - $column_x0}]
set column_pairs 6
for {set k 0} {$k < $column_pairs} {incr k} {
  lappend trunks [expr {$column_x0 + ($k + 0.5) * $column_width / $column_pairs}] 4.0
}

# a lane trunk must fit its lane and clear every TopMetal1 shape of the partition's abstract, pins and
# obstructions alike
set clearance 1.64
set pair_half [expr {$lane_trunk_width + $trunk_spacing / 2.0 + $clearance}]
if {2 * $pair_half > $::env(TRUNK_LANE_WIDTH)} {
  utl::error FLW 906 "a trunk pair of [expr {2 * $pair_half}] um with its spacing is wider than the $::env(TRUNK_LANE_WIDTH) um lanes"
}
set shapes [$partition_master getObstructions]
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
}
foreach box $shapes {
  if {[[$box getTechLayer] getName] ne "TopMetal1"} {
    continue
  }
  foreach center $::env(TRUNK_LANE_CENTERS) {
    if {[$box xMin] / double($dbu) < $center + $pair_half && [$box xMax] / double($dbu) > $center - $pair_half} {
      utl::error FLW 903 "acq_group has TopMetal1 within the trunk lane at $center um"
    }
  }
}

# pdngen takes the offset to the first strap's centre line
foreach {center width} $trunks {
  add_pdn_stripe -grid top -layer TopMetal1 -width $width -spacing $trunk_spacing \
    -offset [expr {$center - ($width + $trunk_spacing) / 2.0}] -pitch [expr {$die_width / 2.0}] \
    -number_of_straps 1 -extend_to_boundary
}

# edge straps on TopMetal2, which carry the taps, VDD outermost
# pdngen refuses a strap whose offset plus width passes the die, though it takes the offset as the centre line, so
# the north straps keep half a width and more from the edge; the south ones mirror them.
set edge_width 20.0
set edge_inset 10.0
set strap_spacing 5.0
set south_vdd [expr {$edge_inset + $edge_width / 2.0}]
set north_vdd [expr {$die_height - $south_vdd}]
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_width -spacing $strap_spacing -pitch [expr {$die_height / 2.0}] \
  -offset $south_vdd -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_width -spacing $strap_spacing -pitch [expr {$die_height / 2.0}] \
  -offset [expr {$north_vdd - $edge_width - $strap_spacing}] -number_of_straps 1 -starts_with GROUND -extend_to_boundary

# east-west straps on TopMetal2, evenly between the edge pairs
set strap_width 10.0
set strap_count 19
set edge_pair [expr {$edge_inset + $edge_width + $strap_spacing / 2.0}]
set strap_pitch [expr {floor(($die_height - 2.0 * $edge_pair) / ($strap_count + 1) * 100.0) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$edge_pair + $strap_pitch - ($strap_width + $strap_spacing) / 2.0}] -number_of_straps $strap_count \
  -extend_to_boundary

# The stacks from the column's trunks down to the rails stand at every row and take vertical tracks on Metal2
# to Metal5 beside the column's densest logic, where global routing overflowed by a track. Three columns of
# cuts are ample for a rail's current and leave the rest of those tracks free.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -macro -name partitions -cells acq_group -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# taps, three a rail on each of the north and south edges
# Each rail's tap sits at the die edge beside the trunk pair nearest a sixth, a half and five sixths of the width,
# on a TopMetal2 stub that joins the rail's edge strap, so the chip's TopMetal2 grid meets it at the outline.
# A VSS stub has to cross the VDD edge strap, which engine_taps.tcl opens around it after pdngen.
set stub_width 10.0
set stub_clearance 5.0
set ::tap_stubs {}
foreach share {0.1667 0.5 0.8333} {
  set target [expr {$share * $die_width}]
  set best {}
  foreach {center width} $trunks {
    if {$best eq {} || abs($center - $target) < abs([lindex $best 0] - $target)} {
      set best [list $center $width]
    }
  }
  set center [lindex $best 0]
  set vss_x0 [expr {$center + $trunk_spacing / 2.0 + 2.0}]
  set vdd_x1 [expr {$vss_x0 - 2.0 * $stub_clearance}]
  set vss_reach [expr {$south_vdd + $edge_width + $strap_spacing}]
  foreach edge {south north} {
    if {$edge eq "south"} {
      set vdd_y [list 0.0 $south_vdd]
      set vss_y [list 0.0 $vss_reach]
      set tap_y 1.0
    } else {
      set vdd_y [list $north_vdd $die_height]
      set vss_y [list [expr {$die_height - $vss_reach}] $die_height]
      set tap_y [expr {$die_height - 1.0}]
    }
    lappend ::tap_stubs [list VDD [expr {$vdd_x1 - $stub_width}] [lindex $vdd_y 0] $vdd_x1 [lindex $vdd_y 1] $tap_y $edge]
    lappend ::tap_stubs [list VSS $vss_x0 [lindex $vss_y 0] [expr {$vss_x0 + $stub_width}] [lindex $vss_y 1] $tap_y $edge]
  }
}
set ::tap_clearance $stub_clearance
set ::tap_edge_straps [list south [list [expr {$south_vdd - $edge_width / 2.0}] [expr {$south_vdd + $edge_width / 2.0}]] \
  north [list [expr {$north_vdd - $edge_width / 2.0}] [expr {$north_vdd + $edge_width / 2.0}]]]
