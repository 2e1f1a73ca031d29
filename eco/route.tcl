foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# changed nets; a net that keeps its wire and gains a branch names the pin where the branch joins it
set changed [dict create]
foreach line [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set fields [split $line \t]
  dict set changed [lindex $fields 0] [lrange $fields 1 end]
}

proc hold_wire {net special} {
  set wire [$net getWire]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set swire [odb::dbSWire_create $net FIXED]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  if {$special} {
    $net setSpecial
  }
}

# The router moves wires of other nets to make way, so every net that the edit left alone becomes fixed
# special wiring here, shape for shape. Only the changed nets are routed, and only their wires leave
# this session.
set held 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  hold_wire $net 1
  incr held
}

# A net that gains a branch keeps its old wire as fixed wiring of its own, and is routed from a pin drawn on
# that wire, where the branch is to join it, to its new pins alone.
set branches 0
dict for {name joins} $changed {
  if {![llength $joins]} {
    continue
  }
  set net [$block findNet $name]
  hold_wire $net 0
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      $iterm disconnect
    }
  }
  foreach join $joins {
    lassign $join layer x y half
    set port [odb::dbBTerm_create $net eco_join_[incr branches]]
    $port setIoType INPUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
  }
}
utl::info FLW 961 "held $held nets as special wiring; routing [dict size $changed] nets, $branches of them as branches"

# metal fill is redone around the new wires afterwards
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
# only the changed nets' wires are written; the held wiring and the joining pins go first
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[$net getSigType] ni {POWER GROUND}} {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach port [$block getBTerms] {
  if {[string match eco_join_* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_def $::env(ROUTED_DEF)
