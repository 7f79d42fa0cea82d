# UNITS
# Times in ps and loads in fF, as in the ASAP7 libraries.

# CLOCKS
# Both clocks come from the tester at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 560 [get_clocks clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10%.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# SCAN
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port keeps 40% of the shift period on each side.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan ports (chains 0 to 7 and 9 to 12 on clk, 8 and 13 on ring_clk)
set core_chains {0 1 2 3 4 5 6 7 9 10 11 12}
set core_scan_in {}
set core_scan_out {}
foreach chain $core_chains {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[8] scan_in[13]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8] scan_in[13]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[8] scan_out[13]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8] scan_out[13]}]

# Functional ports
set core_inputs [get_ports {lane_valid* lane_event* result_ready rst_n}]
set core_outputs [get_ports {lane_credit* result_valid result_event*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in* ring_rst_n}]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out*]

# CROSSINGS BETWEEN THE CLOCKS
# The chains never cross between clk and ring_clk, and the flops at either
# end of a crossing take their scan input in shift. The crossings keep the
# functional mode's structure with a bound of one shift period, and have no
# hold check, as in the functional mode.
set ring_request [get_cells {u_ring_node/request_toggle* u_ring_node/packet*}]
set_max_delay 10000 -ignore_clock_latency -from $ring_request -to [get_clocks clk]
set_false_path -hold -from $ring_request -to [get_clocks clk]

# The synchronized ring reset enters a core synchronizer of its own.
set ring_reset [get_cells u_ring_reset/rst_n_out*]
set_max_delay 10000 -ignore_clock_latency -from $ring_reset -to [get_clocks clk]
set_false_path -hold -from $ring_reset -to [get_clocks clk]

# The acknowledge, read data and refused flag enter the ring side.
set core_answer [get_cells {u_ring_node/acknowledge_toggle* u_ring_node/core_refused* u_ring_node/core_read_data*}]
set_max_delay 10000 -ignore_clock_latency -from $core_answer -to [get_clocks ring_clk]
set_false_path -hold -from $core_answer -to [get_clocks ring_clk]
