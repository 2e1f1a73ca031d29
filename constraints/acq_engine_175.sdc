if {![info exists mode]} {
  set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
# flow: the layout's own mode, with the test pins left free so that repair sees shift and BIST paths too
if {$mode ni {func shift mbist flow}} {
  error "acq_engine_175.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clocks, each from its own pin
set core_period [expr {$shift ? 40.0 : 5.714}]
set packet_period [expr {$shift ? 40.0 : 10.0}]
set tap_period 50.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pkt -period $packet_period [get_ports clk_pkt]
create_clock -name clk_tap -period $tap_period [get_ports clk_tap]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode pins
# the static test inputs select the mode and are never registered, so each mode holds them constant
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports test_mode]
  set_case_analysis $shift [get_ports test_scan_en]
  set_case_analysis [expr {$mode eq "mbist"}] [get_ports test_mbist]
}
if {$shift} {
  # the tester holds the core and packet resets high while patterns shift
  set_case_analysis 1 [get_ports rst_core_n]
  set_case_analysis 1 [get_ports rst_pkt_n]
}

# drivers and loads
# a timing view of the top leaves its clock pins undriven, or the driver would count into every arc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_pkt clk_tap}]
}
set_load 0.010 [get_ports fe_*]
set_load 0.020 [get_ports {trk_* pkt_* test_*}]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set packet_outside [at_mean_arrival clk_pkt]
set tap_outside [at_mean_arrival clk_tap]

# front end, west
set_input_delay {*}$core_outside -max 2.7 [get_ports fe_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports fe_*]

# tracking loops, east
set_output_delay {*}$core_outside -max 3.0 [get_ports trk_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports trk_*]

# packet link, north
set packet_inputs [get_ports {pkt_rx_data* pkt_rx_valid pkt_tx_ready}]
set packet_outputs [get_ports {pkt_rx_ready pkt_tx_data* pkt_tx_valid}]
set_input_delay {*}$packet_outside -max 5.0 $packet_inputs
set_input_delay {*}$packet_outside -min 0.0 $packet_inputs
set_output_delay {*}$packet_outside -max 5.0 $packet_outputs
set_output_delay {*}$packet_outside -min 0.0 $packet_outputs

# test access port and scan, south
set_input_delay {*}$tap_outside -max 20.0 [get_ports {test_tms test_tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {test_tms test_tdi}]
set_output_delay {*}$tap_outside -max 20.0 [get_ports test_tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports test_tdo]
# The 20 ns test budget belongs to the 40 ns shift period. The layout's mode runs clk_core at 5.714 ns and gives
# the scan pins 1.7 ns, which leaves the wire to a partition's pins 1.7 ns of its 3.4 ns, and the scan enable
# 0.85 ns, which leaves 0.85 ns of the partition's 1.7 ns.
set test_budget [expr {$mode eq "flow" ? 1.7 : 20.0}]
# The top's last chain (port 35) holds the clk_pkt flops, so its ports count from that clock.
set packet_scan_in [get_ports {test_scan_in[35]}]
set packet_scan_out [get_ports {test_scan_out[35]}]
set core_chains {}
for {set port 0} {$port < 35} {incr port} {
  lappend core_chains $port
}
set core_scan_in [get_ports [lmap port $core_chains { format {test_scan_in[%d]} $port }]]
set core_scan_out [get_ports [lmap port $core_chains { format {test_scan_out[%d]} $port }]]
set_input_delay {*}$core_outside -max $test_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$packet_outside -max $test_budget $packet_scan_in
set_input_delay {*}$packet_outside -min 0.0 $packet_scan_in
set_input_delay {*}$core_outside -max [expr {$mode eq "flow" ? 0.85 : 20.0}] [get_ports test_scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_scan_en]
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$packet_outside -max $test_budget $packet_scan_out
set_output_delay {*}$packet_outside -min 0.0 $packet_scan_out
if {$mode in {func mbist}} {
  # A scan flop takes its scan data only while test_scan_en is high, and these modes hold the enable low by
  # case analysis, so no path from a scan input is ever captured here. The timer checks the scan data pins
  # whatever the enable holds, and the 20 ns budget belongs to the 40 ns shift period.
  set_false_path -from [get_ports test_scan_in*]
  # Every scan output, the partitions' within them and the top's own, leaves through an AND with test_mode,
  # which these modes hold low, so the ports stay low. The partitions' timing views keep the arcs from their
  # flops to those pins all the same, against the shift period's 20 ns outside.
  set_false_path -to [get_ports test_scan_out*]
}
if {$mode eq "flow"} {
  # test_mode and test_mbist are static; the layout's mode times them from the clock's source edge with no
  # outside delay, so that their wires to the partitions, the clock gates and the scan output gates stay short.
  # No register launches them, so they do not count from the registers' mean arrival as the other inputs do:
  # at 5.714 ns that left the net from test_mode to the clk_pkt scan output 2.0 ns, which repair could not meet
  # with a pin on the south edge and loads across the die.
  set_input_delay -clock clk_core 0.0 [get_ports {test_mode test_mbist}]
}

# asynchronous resets
# Each reset is asserted without a clock and released through its own domain's synchronizer. It takes a delay
# of 0 from its domain's edge, so that its paths start somewhere, and only its arrival at the synchronizers
# and at the crossings that it clears is bounded, by one period of that domain.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$packet_outside 0.0 [get_ports rst_pkt_n]
set_input_delay {*}$tap_outside 0.0 [get_ports rst_tap_n]
foreach {reset period} [list rst_core_n $core_period rst_pkt_n $packet_period rst_tap_n $tap_period] {
  # a reset's assertion has no clock, its release a synchronizer
  set_max_delay $period -ignore_clock_latency -from [get_ports $reset]
  # and no edge of any clock to hold against
  set_false_path -hold -from [get_ports $reset]
}

# The synchronized core reset is a clk_core path from the synchronizer's last stage, with no exception, into
# three branches: the partitions' rst_core_n pins, the top's flip-flops' reset pins (recovery), and the enable
# gate that holds the rate fit's and the CORDIC's clock gates open while the reset is asserted, checked at
# each gate's clock pin, ahead of the tree that the gate drives. A partition takes 1.7 ns of the period for its
# pin, its share derived in its own constraints from recovery and from its clock gates' enables; sign-off's
# flat timing times each path end to end.

# crossing guard
# The core side's up flag gates pkt_rx_ready and pkt_tx_valid without a synchronizer. It falls only while the
# core reset is asserted, without a clock like the reset itself, and rises only while the link side's own term
# of each gate is low, so neither port rises on it. Its path is bounded by one packet period, outside delay
# included, and has no hold check. Of the two ports' paths, the flag's are the only ones from clk_core.
set guarded_ports [get_ports {pkt_rx_ready pkt_tx_valid}]
# bounded by one packet period
set_max_delay $packet_period -ignore_clock_latency -from [get_clocks clk_core] -to $guarded_ports
# the flag never changes a port at a clk_pkt edge, so there is no hold relation
set_false_path -hold -from [get_clocks clk_core] -to $guarded_ports

# crossings between the three clocks
# Every other crossing goes through a two-stage synchronizer, a handshake built on one, or a FIFO with Gray
# pointers; its delay is bounded by the shorter period of the two clocks, so a pointer's bits arrive
# within one cycle of each other, and hold is not checked, since the clocks have no phase relation.
foreach {launch capture} {clk_core clk_pkt clk_pkt clk_core clk_core clk_tap clk_tap clk_core clk_pkt clk_tap clk_tap clk_pkt} {
  set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  # the shorter period of the pair
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # no phase relation to hold against
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
