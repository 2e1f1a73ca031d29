set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(RESET_TREE_FANOUT)
set target $::env(RESET_TREE_TARGET)

# sinks of the reset, after the port's own buffer
set port_net [[$block findBTerm $::env(RESET_TREE_PORT)] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
  utl::error FLW 960 "reset_tree: $::env(RESET_TREE_PORT) must drive one port buffer"
}
set root_net [[$port_buffer findITerm X] getNet]

# buffers that placement put on the net go, and their loads join the tree
set sinks {}
set gate_sinks {}
set removed 0
set buffer_nets {}
set nets [list $root_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend nets $output
      lappend buffer_nets $output
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    set sink [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] $iterm]
    # a flip-flop's reset pin joins the tree; any other load is logic that the reset enters as data, such as
    # a clock gate's test enable, and takes a branch of its own
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend sinks $sink
    } else {
      lappend gate_sinks $sink
    }
  }
}
foreach net [lsort -unique $buffer_nets] {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
utl::info FLW 961 "reset_tree: [llength $sinks] sinks on [$root_net getName], $removed buffers of placement taken out"

# Sinks are split in halves across the longer side of their box until no group is larger than the fanout
# limit, and each group gets a buffer at its centre. The buffers are grouped the same way, level by level,
# until one group is left for the port's buffer to drive.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # halves in multiples of the limit, so that leaf groups come out full
  set groups_needed [expr {([llength $items] + $limit - 1) / $limit}]
  set half [expr {(($groups_needed + 1) / 2) * $limit}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set level 0
set items $sinks
set buffers {}
# one buffer cell a level, the last for every level above
set buffer_cells $::env(RESET_TREE_BUFFERS)
while {[llength $items] > $fanout} {
  set master [$db findMaster [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]]]
  set next {}
  set index 0
  foreach group [split_groups $items $fanout] {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set name "reset_tree_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$inst findITerm A]]
    lappend buffers $inst
    incr index
  }
  utl::info FLW 962 "reset_tree: level $level, $index buffers"
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 2] connect $root_net
}

# Logic loads of the reset (the clock gates' test enables, held open while the reset is asserted) are driven
# by a buffer of their own beside the port's buffer, so that they never wait for the leaves of the tree. The
# branch after that buffer is left to repair, which buffers it against the gates' own setup checks.
set gate_buffer ""
if {[llength $gate_sinks]} {
  if {![info exists ::env(RESET_GATE_BUFFER)]} {
    utl::error FLW 966 "reset_tree: [llength $gate_sinks] loads of $::env(RESET_TREE_PORT) are no reset pins, and RESET_GATE_BUFFER is unset"
  }
  set gate_buffer [odb::dbInst_create $block [$db findMaster $::env(RESET_GATE_BUFFER)] reset_gates_buffer]
  set origin [$port_buffer getLocation]
  $gate_buffer setLocation [lindex $origin 0] [lindex $origin 1]
  $gate_buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block reset_gates]
  [$gate_buffer findITerm X] connect $gate_net
  foreach item $gate_sinks {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $gate_net
  }
  [$gate_buffer findITerm A] connect $root_net
  utl::info FLW 967 "reset_tree: [llength $gate_sinks] logic loads on their own branch, reset_gates_buffer"
}
global_connect

# the tree stays as built: repair would string it into chains again
foreach inst $buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
$root_net setDoNotTouch 1
$port_buffer setDoNotTouch 1
if {$gate_buffer ne ""} {
  $gate_buffer setDoNotTouch 1
}
estimate_parasitics -placement

# insertion delay from the port's buffer to the latest sink at the slow corner, against the target
set ::reset_tree_scene {}
foreach scene [sta::scenes] {
  if {[string match *slow* [$scene name]]} {
    set ::reset_tree_scene [list -scene [$scene name]]
  }
}
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival {*}$::reset_tree_scene [get_pins $pin]]
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 963 "reset_tree: no arrival at $pin"
  }
  return $late
}
set start [late_arrival "[$port_buffer getName]/A"]
set latest $start
set latest_pin ""
foreach item $sinks {
  set iterm [lindex $item 2]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [late_arrival $pin]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
}
set insertion [expr {$latest - $start}]
utl::info FLW 964 [format "reset_tree: %d buffers in %d levels, insertion %.3f ns to %s, target %.3f ns" \
  [llength $buffers] $level $insertion $latest_pin $target]
report_checks {*}$::reset_tree_scene -through [get_pins $latest_pin] -path_delay max -fields {fanout cap slew} -digits 3
if {$insertion > $target} {
  utl::error FLW 965 [format "reset_tree: insertion %.3f ns is over the target of %.3f ns" $insertion $target]
}
