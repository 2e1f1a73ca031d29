# Port buffers at their pins, before detailed placement
# Global placement pulls each port's buffer towards the logic that it serves, which at the south edge left the
# scan inputs' port nets up to 1.7 mm long (290 fF). A port net that long is not what a Liberty view can carry:
# the view gives it as one pin capacitance, and its arcs at those pins differed from flat timing by more than
# the hand-off check allows. Each signal port whose net reaches a single buffer is given that buffer beside its
# pin, just inside the core; detailed placement then legalises it. The ports in PORT_BUFFERS_KEEP keep their
# buffer where global placement put it: the scan enable's buffer is the root of its tree into all four partitions,
# and at its pin on the south edge it missed the flow's own timing of the enable at the core clock by 30 ps.
set keep [expr {[info exists ::env(PORT_BUFFERS_KEEP)] ? $::env(PORT_BUFFERS_KEEP) : {}}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[string match clk_* $name] || $name in $keep} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    lappend skipped $name
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match input* [$inst getName]] && ![string match output* [$inst getName]]} {
    lappend skipped $name
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  utl::error FLW 965 "no port buffer was found to place at its pin"
}
utl::info FLW 966 "port buffers placed at their pins: $moved; ports without a single buffer: [llength $skipped]"
