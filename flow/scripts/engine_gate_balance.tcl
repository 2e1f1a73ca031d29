set block [ord::get_db_block]

# rising clk_core arrival at a pin, midway between early and late, at the slow corner
set ::gate_balance_scene {}
foreach scene [sta::scenes] {
  if {[string match *slow* [$scene name]]} {
    set ::gate_balance_scene [list -scene [$scene name]]
  }
}
proc gate_balance_arrival {pin_name} {
  with_output_to_variable text [list report_arrival {*}$::gate_balance_scene -digits 4 [get_pins $pin_name]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "gate_balance: no clk_core arrival at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

proc gate_balance_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc gate_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# register clock pins below a net, through the tree's buffers and inverters
proc gate_balance_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[$inst findITerm [expr {[string match *inv_* $master] ? "Y" : "X"}]] getNet]
      } elseif {[$inst findITerm CLK] eq $iterm && ![string match sg13g2_slgcp_* $master]} {
        lappend sinks [gate_balance_pin $iterm]
      }
    }
  }
  return $sinks
}

proc gate_balance_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [gate_balance_arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# The clock gates of clk_core hang on leaves of the main tree and drive trees of their own, so their registers
# are clocked a subtree's insertion later than the rest. Each gate's clock pin is moved up the main tree, through
# buffers or pairs of inverters, to the net whose arrival is closest to its own less that difference.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
      lappend gates $inst
    }
  }
}
set gated_pins {}
foreach gate $gates {
  lappend gated_pins {*}[gate_balance_sinks [[$gate findITerm GCLK] getNet]]
}
set main_pins {}
foreach pin [gate_balance_sinks [[$block findBTerm clk_core] getNet]] {
  if {$pin ni $gated_pins} {
    lappend main_pins $pin
  }
}
set main_mean [gate_balance_mean $main_pins]
utl::info FLW 970 [format "gate_balance: %d registers on the main tree of clk_core, mean arrival %.3f ns" \
  [llength $main_pins] $main_mean]

foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set pins [gate_balance_sinks [[$gate findITerm GCLK] getNet]]
  set gated_mean [gate_balance_mean $pins]
  set before [gate_balance_arrival [gate_balance_pin $clock_pin]]
  set target [expr {$before - ($gated_mean - $main_mean)}]

  set chosen [$clock_pin getNet]
  set arrival $before
  set net $chosen
  set inverted 0
  while {$arrival > $target} {
    set driver [gate_balance_driver $net]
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
    set input_arrival [gate_balance_arrival [gate_balance_pin $input]]
    set net [$input getNet]
    if {!$inverted} {
      # stop at whichever of the two nets lies closer to the target
      if {$target - $input_arrival > $arrival - $target} {
        break
      }
      set chosen $net
      set arrival $input_arrival
    }
  }
  if {$chosen ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $chosen
  }
  estimate_parasitics -placement
  set after [gate_balance_mean $pins]
  utl::info FLW 971 [format "gate_balance: %s (%d registers) on %s, gate clock %.3f ns before and %.3f ns now, registers' mean arrival %.3f ns before and %.3f ns now" \
    [$gate getName] [llength $pins] [$chosen getName] $before $arrival $gated_mean $after]
}
