set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)

set slow_scene ""
foreach scene [sta::scenes] {
  if {[string match *slow* [$scene name]]} {
    set slow_scene [$scene name]
  }
}

# rising clk_core arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin_name scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 4 [get_pins $pin_name]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clock: no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The SRAM's read data goes straight into flops whose setup is nearly all taken by its clock-to-output, and
# its inputs need about 0.9 ns of hold at the slow corner. Both gain when the SRAM is clocked ahead of
# those flops, so its clock pin is moved up its own branch of the tree, through buffers or pairs of
# inverters, to the lowest net that arrives at least the lead before the earliest read flop.
# The macro clocks its array from A_BIST_CLK while A_BIST_EN is high and from A_CLK otherwise, yet its Liberty
# gives the read data an arc from A_CLK alone; both clock pins therefore move together, so that a BIST read is
# launched where every timer launches it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set bist_clock_pin [$inst findITerm A_BIST_CLK]
  if {$bist_clock_pin eq "NULL" || [$bist_clock_pin getNet] ne [$clock_pin getNet]} {
    error "sram_clock: A_BIST_CLK of [$inst getName] is not on A_CLK's net"
  }
  set readers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set flop [$sink getInst]
      if {$flop ne $inst && [$flop findITerm CLK] ne "NULL"} {
        lappend readers [pin_name [$flop findITerm CLK]]
      }
    }
  }
  set readers [lsort -unique $readers]
  if {![llength $readers]} {
    error "sram_clock: no read flops on [$inst getName]"
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $readers { clock_arrival $pin $slow_scene }]]
  set target [expr {$earliest - $lead}]
  set before [clock_arrival [pin_name $clock_pin] $slow_scene]

  set chosen [$clock_pin getNet]
  set arrival $before
  set net $chosen
  set inverted 0
  while {$arrival > $target} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {!$inverted} {
      set chosen $net
      set arrival [clock_arrival [pin_name $input] $slow_scene]
    }
  }
  if {$chosen ne [$clock_pin getNet]} {
    foreach pin [list $clock_pin $bist_clock_pin] {
      $pin disconnect
      $pin connect $chosen
    }
  }
  puts [format "sram_clock: %s A_CLK and A_BIST_CLK on %s, %.3f ns before, %.3f ns at the net now; read flops from %.3f ns" \
    [$inst getName] [$chosen getName] $before $arrival $earliest]
}
