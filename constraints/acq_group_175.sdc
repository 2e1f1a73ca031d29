if {![info exists mode]} {
  set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
# flow: the layout's own mode, with the test pins left free so that repair sees shift and BIST paths too
if {$mode ni {func shift mbist flow}} {
  error "acq_group_175.sdc: unknown mode $mode"
}

# clk_core
set core_period [expr {$mode eq "shift" ? 40.0 : 5.714}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# mode pins
# the static test inputs select the mode and are never registered, so each mode holds them constant
if {$mode ne "flow"} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_scan_en]
  set_case_analysis [expr {$mode eq "mbist"}] [get_ports test_mbist]
}
if {$mode eq "shift"} {
  # the tester holds the reset high while patterns shift
  set_case_analysis 1 [get_ports rst_core_n]
}

# drivers and loads
# a timing view of the partition leaves its clock pin undriven, or the driver would count into every arc
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# top to partition, clk_core
# Every partition port is registered at its edge, so a path from a register of the top to one here is split at
# the pin. The top keeps the share of the period that it had in the 150 MHz part, 4.0 of 6.666 ns, which is
# 3.4 ns at 5.714 ns, and the partition has 5.714 - 3.4 - 0.2 = 2.114 ns for the port buffer and the wire to the
# register inside. Outputs alike, which leaves the top 2.114 ns for its own capture.
set top_share 3.4
set control_inputs [get_ports {grp_* ctl_* bist_start}]
set result_outputs [get_ports {res_* bist_busy bist_done bist_fail*}]
set_input_delay {*}$outside -max $top_share $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $top_share $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# The reset comes from the top's synchronizer, released on clk_core. The top carries it on one net to this
# edge in 1.7 ns, its 150 MHz share of 2.0 of 6.666 ns, and the rest of the period goes to the tree that fans
# it out to every register here, built ahead of placement with a target insertion delay.
# The reset also enters every clock gate's test enable, which holds the gate open while the reset is asserted.
# That path is checked at the gate's own clock pin, which the tree reaches up to about 1.0 ns before the
# flip-flops' mean arrival (a lane gate, whose subtree spans its strip), against the gate cell's setup of about
# 0.22 ns. It takes a branch of its own from the port's buffer (the layout's reset tree script), so the share is
# derived from both paths:
#   recovery: 5.714 - 0.2 - 1.7 - 0.33 (recovery time) = 3.48 ns for the port buffer and the tree (target 1.75)
#   gate enable: 5.714 - 0.2 - 1.7 - 0.22 (setup) - 1.0 (gate ahead of the mean) = 2.59 ns for the port buffer,
#   the gates' branch, the enable gate and its buffers to the nine gates
# Both fit the 150 MHz share scaled to the period, so the top keeps 1.7 ns. The gate path is the tighter of the
# two: with the branch that the layout builds (1.2 ns) it would allow a share of about 3.05 ns, and recovery
# about 3.83 ns (runs/gate_reset_1.rst gives the slacks of both at each corner).
set reset_share 1.7
set_input_delay {*}$outside -max $reset_share [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]

# scan ports pass through the top unregistered to its own test_ pins, which have 20 ns outside;
# 24 ns of the 40 ns shift period here leaves the top 4 ns of wire between its pin and this one.
# The timer checks the scan data pins whatever the scan enable holds, so the other modes give these
# ports the core period's budget of the other ports instead.
set scan_budget [expr {$mode eq "shift" ? 24.0 : $top_share}]
set scan_ports_in [get_ports {test_scan_in*}]
set scan_ports_out [get_ports {test_scan_out*}]
set_input_delay {*}$outside -max $scan_budget $scan_ports_in
set_input_delay {*}$outside -min 0.0 $scan_ports_in
set_output_delay {*}$outside -max $scan_budget $scan_ports_out
set_output_delay {*}$outside -min 0.0 $scan_ports_out

# the scan enable, like the reset, is one net from the top that fans out to every flop here, and gets the
# reset's split of the period
set_input_delay {*}$outside -max [expr {$mode eq "shift" ? 24.0 : $reset_share}] [get_ports test_scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports test_scan_en]

# test_mode and test_mbist are static; the layout's mode times them from the clock edge, with no outside
# delay, so that their wires stay short and test_mode's path through each scan output gate fits the period
if {$mode eq "flow"} {
  set_input_delay {*}$outside 0.0 [get_ports {test_mode test_mbist}]
}
