source [file join [file dirname [info script]] engine_geometry.tcl]

# rows in the top column alone
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_sites [expr {int(round(($column_x1 - $column_x0) / $site_width))}]
set row_count [expr {int(floor(($column_y1 - $column_y0) / $row_height))}]
for {set r 0} {$r < $row_count} {incr r} {
  set orient [expr {$r % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$r $site [expr {round($column_x0 * $dbu)}] \
    [expr {round(($column_y0 + $r * $row_height) * $dbu)}] $orient HORIZONTAL $row_sites [$site getWidth]
}
utl::info FLW 901 "top column: $row_count rows of $row_sites sites from x $column_x0 um"

# The partitions are placed only after this step, so a partition pin's place comes from its master's pin and
# the partition's planned origin.
proc partition_pin_y {origin_y iterm} {
  set box [[$iterm getMTerm] getBBox]
  expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# strobe row
# fe_sync enters on the west edge and must reach all four partitions' west pins within 1.3 ns (their 4.0 ns
# outside less its 2.7 ns input budget), so its buffers stand at the pin, in the middle channel.
set strobe_row [expr {int(floor(([lindex $partition_y 2] - $::env(PARTITION_CHANNEL) / 2.0 - $column_y0) / $row_height))}]
set strobe_y [expr {$column_y0 + $strobe_row * $row_height}]

# core reset to the partitions
# The partitions leave the top 2.0 ns from the clock edge to bring the synchronized reset to their pins, which
# lie over 1,650 um of the column's west side. Left to repair, the four pins hung behind a dozen buffers of the
# tree that serves the top's own flops, and the slack moved between runs. So the synchronizer's output drives
# two buffers alone: a fixed one at the column's west edge, level with the middle of the four pins, for the
# partitions, and one for the top's own flops, whose tree repair builds.
set reset_net [[[$block findInst u_group0] findITerm rst_core_n] getNet]
set partition_pins {}
set reset_y 0.0
for {set k 0} {$k < 4} {incr k} {
  set iterm [[$block findInst u_group$k] findITerm rst_core_n]
  if {[$iterm getNet] ne $reset_net} {
    utl::error FLW 907 "u_group$k takes its reset from another net than u_group0"
  }
  lappend partition_pins $iterm
  set reset_y [expr {$reset_y + [partition_pin_y [lindex $partition_y $k] $iterm] / 4.0}]
}
# The top's flip-flops take their reset pins from a branch of their own. Any other load is logic that the reset
# enters as data (the clock gates' test enables, held open while the reset is asserted), and gets a third
# branch, so that it never waits for the leaves of the flip-flops' tree.
set top_pins {}
set gate_pins {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch $partition_pins $iterm] < 0} {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend top_pins $iterm
    } else {
      lappend gate_pins $iterm
    }
  }
}
set branches [list partitions sg13g2_buf_16 $partition_pins top sg13g2_buf_8 $top_pins]
if {[llength $gate_pins]} {
  if {![info exists ::env(RESET_GATE_BUFFER)]} {
    utl::error FLW 908 "[llength $gate_pins] loads of the core reset are no reset pins, and RESET_GATE_BUFFER is unset"
  }
  lappend branches gates $::env(RESET_GATE_BUFFER) $gate_pins
}
set reset_row [expr {int(floor(($reset_y - $column_y0) / $row_height))}]
foreach {side master pins} $branches {
  set branch [odb::dbNet_create $block rst_core_$side]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] rst_core_${side}_buffer]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $reset_net
  [$buffer findITerm X] connect $branch
}
set reset_buffer [$block findInst rst_core_partitions_buffer]
$reset_buffer setOrient [expr {$reset_row % 2 ? "MX" : "R0"}]
$reset_buffer setLocation [expr {round($column_x0 * $dbu)}] [expr {round(($column_y0 + $reset_row * $row_height) * $dbu)}]
$reset_buffer setPlacementStatus FIRM
set_dont_touch [get_cells rst_core_partitions_buffer]
set_dont_touch [get_nets rst_core_partitions]
set_dont_touch [get_nets [$reset_net getName]]
if {[llength $gate_pins]} {
  # the gates' branch keeps its buffer; repair may buffer the net after it
  set_dont_touch [get_cells rst_core_gates_buffer]
  utl::info FLW 909 "[llength $gate_pins] logic loads of the core reset on their own branch, rst_core_gates_buffer"
}

# scan flops, before the power grid
source [file join [file dirname [info script]] engine_scan_swap.tcl]

# west margin: strobe and sample port buffers, spare groups and their clock
source [file join [file dirname [info script]] engine_margin.tcl]

# keep-out over the partitions and their channels, but for the repeaters' rows
create_blockage -region [list $partition_x 0 $column_x0 $strobe_y]
create_blockage -region [list $partition_x [expr {$strobe_y + $row_height}] $column_x0 $die_height]
set from $partition_x
foreach span [lsort -real -index 0 $repeater_spans] {
  create_blockage -region [list $from $strobe_y [lindex $span 0] [expr {$strobe_y + $row_height}]]
  set from [lindex $span 1]
}
create_blockage -region [list $from $strobe_y $column_x0 [expr {$strobe_y + $row_height}]]

