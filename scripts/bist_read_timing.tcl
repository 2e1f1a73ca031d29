# SRAM reads at one mode and corner: the worst setup and hold slack of each SRAM's read data as every timer
# launches it, from A_CLK, and the same paths launched from A_BIST_CLK, which clocks the array while A_BIST_EN
# is high. The macro's timing view gives A_DOUT an arc from A_CLK alone, so a BIST read's slack is the
# function read's, shifted by the difference between the two clock pins' arrivals: later at A_BIST_CLK takes
# setup slack and gives hold slack. Lines start with FIGURE, SRAM or FAIL; the shell script judges them.
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set label "${mode}_${corner}"

foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$::env(LEVEL) eq "top"} {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design acq_engine
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
} else {
  read_verilog $::env(PARTITION_NETLIST)
  link_design acq_group
  read_spef $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# rising clk_core arrival at a pin, early and late
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin_name]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set srams [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_CELL)"] { get_full_name $cell }]
puts "FIGURE sram_count_$label [llength $srams]"
if {[llength $srams] != $::env(SRAM_COUNT)} {
  puts "FAIL $label: [llength $srams] SRAMs, $::env(SRAM_COUNT) expected"
}

set worst(function_setup) ""
set worst(function_hold) ""
set worst(bist_setup) ""
set worst(bist_hold) ""
set worst(skew) ""
foreach sram $srams {
  set clock [clock_arrival $sram/A_CLK]
  set bist_clock [clock_arrival $sram/A_BIST_CLK]
  if {$clock eq {} || $bist_clock eq {}} {
    puts "FAIL $label: no clk_core arrival at $sram/A_CLK or $sram/A_BIST_CLK"
    continue
  }
  set early_shift [expr {[lindex $bist_clock 0] - [lindex $clock 0]}]
  set late_shift [expr {[lindex $bist_clock 1] - [lindex $clock 1]}]
  foreach {delay side} {max setup min hold} {
    set ends [find_timing_paths -from [get_pins $sram/A_CLK] -through [get_pins $sram/A_DOUT*] -path_delay $delay \
      -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "FAIL $label: no $side path from $sram/A_CLK through A_DOUT"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![string is double -strict $slack]} {
      puts "FAIL $label: no $side slack from $sram/A_CLK"
      continue
    }
    if {![string match $::env(READ_REGISTER) $endpoint]} {
      puts "FAIL $label: the worst $side read of $sram ends at $endpoint, not at the read register"
    }
    set bist_slack [expr {$side eq "setup" ? $slack - $late_shift : $slack + $early_shift}]
    puts [format "SRAM %s %s %s function %.3f bist %.3f clock_pins %.4f %.4f to %s" $label $side $sram $slack \
      $bist_slack $early_shift $late_shift $endpoint]
    foreach {kind value} [list function_$side $slack bist_$side $bist_slack] {
      if {$worst($kind) eq "" || $value < $worst($kind)} {
        set worst($kind) $value
      }
    }
  }
  set skew [expr {max(abs($early_shift), abs($late_shift))}]
  if {$worst(skew) eq "" || $skew > $worst(skew)} {
    set worst(skew) $skew
  }
}
foreach kind {function_setup function_hold bist_setup bist_hold} {
  if {$worst($kind) eq ""} {
    puts "FIGURE ${kind}_slack_ns_$label missing"
  } else {
    puts [format "FIGURE %s_slack_ns_%s %.3f" $kind $label $worst($kind)]
  }
}
if {$worst(skew) ne ""} {
  puts [format "FIGURE clock_pin_skew_ns_%s %.4f" $label $worst(skew)]
}
