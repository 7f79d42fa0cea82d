# UNITS
# Times in ps and loads in fF, as in the ASAP7 libraries.

# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Before the tree is built, the slice's tree budget of 230 ps stands in as
# ideal latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 230 [get_clocks clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SCAN
# Shift is a mode of its own. The flow leaves scan_en free so that the
# repair also sees the shift paths, and sign-off holds it at 0 here.
set scan_free [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice's registers. The
# derivation is in the constraints note.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Lane links
set_input_delay {*}$core_clock -max 460 [get_ports {lane_valid* lane_event*}]
set_input_delay {*}$core_clock -min -30 [get_ports {lane_valid* lane_event*}]
set_output_delay {*}$core_clock -max 530 [get_ports lane_credit*]
set_output_delay {*}$core_clock -min 0 [get_ports lane_credit*]

# Link to the top
set_output_delay {*}$core_clock -max 200 [get_ports {out_valid out_event*}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_event*}]
set_input_delay {*}$core_clock -max 250 [get_ports out_credit]
set_input_delay {*}$core_clock -min 0 [get_ports out_credit]

# Register ring
set_input_delay {*}$ring_clock -max 1600 [get_ports ring_in*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_clock -max 1600 [get_ports ring_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out*]

# Scan ports (chains 0 to 7 on clk, chain 8 on ring_clk)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 1600 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 1600 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

set_input_delay {*}$core_clock -max 300 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# While the flow leaves scan_en free, its paths are bounded by 40% of the
# shift period. The test program never changes it within a shift period of
# a clock edge, so it is not timed at the core period and has no hold check.
if {$scan_free} {
  set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only the first stage of
# their own synchronizer. Their bounds count from the pin, so the input
# delays take no reference pin. The slice keeps 300 ps of the top's one
# period from its rst_n pin, and the top's wire to the farthest slice has
# the rest. They have no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING TO CORE CROSSINGS
# The request toggle enters a two-flop synchronizer. The address, data and
# write flag change on the same ring edge as the toggle and are then held
# until the acknowledge returns, and the core loads them two edges after the
# toggle is sampled. A bound of one core period on both keeps them in order.
set ring_request [get_cells {u_ring_node/request_toggle* u_ring_node/packet*}]
set_max_delay 889 -ignore_clock_latency -from $ring_request -to [get_clocks clk]
set_false_path -hold -from $ring_request -to [get_clocks clk]

# The synchronized ring reset enters a core synchronizer of its own.
set ring_reset [get_cells u_ring_reset/rst_n_out*]
set_max_delay 889 -ignore_clock_latency -from $ring_reset -to [get_clocks clk]
set_false_path -hold -from $ring_reset -to [get_clocks clk]

# CORE TO RING CROSSINGS
# The acknowledge toggle enters a two-flop synchronizer on ring_clk. The
# read data and refused flag change with it and are held until the next
# request, which is at least two ring periods later.
set core_answer [get_cells {u_ring_node/acknowledge_toggle* u_ring_node/core_refused* u_ring_node/core_read_data*}]
set_max_delay 889 -ignore_clock_latency -from $core_answer -to [get_clocks ring_clk]
set_false_path -hold -from $core_answer -to [get_clocks ring_clk]
