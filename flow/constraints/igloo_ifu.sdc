# The flow reads this file as it is, with scan_en and test_mode free so that
# shift paths are timed and repaired too. func.sdc and shift.sdc set ifu_mode
# and then read it.
if {![info exists ifu_mode]} {
  set ifu_mode flow
}

# CLOCKS
set clk_period 8.333
if {$ifu_mode eq "shift"} {
  set clk_period 50.0
}
set ring_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# MODES
if {$ifu_mode eq "func"} {
  # Functional mode: no scan shift, and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the resets come through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$ifu_mode eq "shift"} {
  # Scan shift: every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: resets come straight from the pins
  set_case_analysis 1 [get_ports test_mode]
}

# VARIATION AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.2 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

if {$ifu_mode eq "shift"} {
  # Every port but the ring takes 10 ns in shift.
  set core_inputs [get_ports -filter "direction == input" {dec_* ex_* axi_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set core_outputs [get_ports -filter "direction == output" {dec_* axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$core_clock -max 10.0 $core_inputs
  set_input_delay {*}$core_clock -min 0.0 $core_inputs
  set_output_delay {*}$core_clock -max 10.0 $core_outputs
  set_output_delay {*}$core_clock -min 0.0 $core_outputs
  set_input_delay {*}$ring_clock -max 10.0 [get_ports {scan_in[7]}]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
  set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[7]}]
  set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]
  set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_* ring_node_id*}]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_* ring_node_id*}]
  set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out_*]
  set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]
} else {
  # Decode, both directions
  set_input_delay {*}$core_clock -max 3.3 [get_ports dec_ready]
  set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
  set_output_delay {*}$core_clock -max 3.3 [get_ports -filter "direction == output" dec_*]
  set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" dec_*]

  # Execute
  set_input_delay {*}$core_clock -max 4.2 [get_ports ex_*]
  set_input_delay {*}$core_clock -min 0.0 [get_ports ex_*]

  # AXI4 read master
  set_input_delay {*}$core_clock -max 4.5 [get_ports -filter "direction == input" axi_*]
  set_input_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == input" axi_*]
  set_output_delay {*}$core_clock -max 4.5 [get_ports -filter "direction == output" axi_*]
  set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" axi_*]

  # Ring, on its own clock
  set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_* ring_node_id*}]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_* ring_node_id*}]
  set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out_*]
  set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

  # Test ports take a fifth of their clock's period, as they do in shift.
  set test_budget [expr {0.2 * $clk_period}]
  set ring_test_budget [expr {0.2 * $ring_period}]
  set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$core_clock -max $test_budget $test_inputs
  set_input_delay {*}$core_clock -min 0.0 $test_inputs
  set_output_delay {*}$core_clock -max $test_budget $test_outputs
  set_output_delay {*}$core_clock -min 0.0 $test_outputs
  set_input_delay {*}$ring_clock -max $ring_test_budget [get_ports {scan_in[7]}]
  set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
  set_output_delay {*}$ring_clock -max $ring_test_budget [get_ports {scan_out[7]}]
  set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]
}

# CROSSINGS BETWEEN CLK AND RING_CLK
# Each path from clk to ring_clk ends in a two-flop synchronizer or in a word that a
# synchronized acknowledge qualifies (the counter snapshot). One clk period bounds the
# skew between the bits of such a word.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Each path from ring_clk to clk ends in a two-flop synchronizer or in a word that a
# synchronized request qualifies (the configuration word), bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n is asserted without a clock and released through a two-flop synchronizer, so
# only its route to the synchronizer and the test bypass is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so a hold check from it has no meaning.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is treated like rst_n, with its own synchronizer on ring_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so a hold check from it has no meaning.
set_false_path -hold -from [get_ports ring_rst_n]
