# ======================================================================
# link_cluster.func.sdc    Cluster constraints, functional mode
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name link_clk -period 941  [get_ports link_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {link_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {link_clk ring_clk}]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

# The memories sit inside link_port and are derated in its own views.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------

set switch_inputs  [get_ports {sw*_tx_valid sw*_tx_lane* sw*_tx_data* sw*_rx_ready sw*_rx_credit_*}]
set switch_outputs [get_ports {sw*_tx_ready sw*_tx_credit_* sw*_rx_valid sw*_rx_lane* sw*_rx_data*}]
set line_inputs    [get_ports {line*_tx_ready line*_rx_*}]
set line_outputs   [get_ports {line*_tx_valid line*_tx_start line*_tx_data*}]
set ring_inputs    [get_ports ring_in_*]
set ring_outputs   [get_ports ring_out_*]
set scan_input     [get_ports scan_in*]
set scan_output    [get_ports scan_out*]
set test_inputs    [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10.0 $switch_outputs
set_load 4.0  $line_outputs
set_load 4.0  $ring_outputs
set_load 4.0  $scan_output

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# scan_en and test_mode are low in functional mode
set_case_analysis 0 $test_inputs

# ----------------------------------------------------------------------
# link_clk interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set link_reference [at_mean_arrival link_clk]

# Switch links, switch core a channel south
set_input_delay  {*}$link_reference -max 470 $switch_inputs
set_input_delay  {*}$link_reference -min 0   $switch_inputs
set_output_delay {*}$link_reference -max 470 $switch_outputs
set_output_delay {*}$link_reference -min 0   $switch_outputs

# Line links, FEC sublayer abutting
set_input_delay  {*}$link_reference -max 380 $line_inputs
set_input_delay  {*}$link_reference -min 0   $line_inputs
set_output_delay {*}$link_reference -max 380 $line_outputs
set_output_delay {*}$link_reference -min 0   $line_outputs

# ----------------------------------------------------------------------
# ring_clk interface
# ----------------------------------------------------------------------

set ring_reference [at_mean_arrival ring_clk]

# Outer register ring
set_input_delay  {*}$ring_reference -max 2500 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 2500 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

set link_reset_sync [get_pins -hierarchical *u_link_reset_sync?u_sync?stage1*/D]
set ring_reset_sync [get_pins -hierarchical *u_ring_reset_sync?u_sync?stage1*/D]

# link_rst_n is asynchronous and reaches only the first stage of its
# reset_sync while test_mode is low. Bound the wire to one link cycle.
set_max_delay 941 -ignore_clock_latency -from [get_ports link_rst_n] -to $link_reset_sync
set_false_path -hold -from [get_ports link_rst_n] -to $link_reset_sync

# ring_rst_n reaches only the first stage of its own reset_sync in the
# same way, on ring_clk. The same bound applies.
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# ----------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------

# scan_in and scan_out carry nothing while scan_en is low and have no
# outside timing in functional mode. Their wires are bounded to the
# 3.0 ns that every port has in shift, so that nothing is left open, and
# shift times them fully. One link cycle was too short for the chain
# end of u_port3 and u_port4, 500 um from the south edge
# (link_cluster_signoff_1).
set_max_delay 3000 -ignore_clock_latency -from $scan_input
set_false_path -hold -from $scan_input
set_max_delay 3000 -ignore_clock_latency -to $scan_output
set_false_path -hold -to $scan_output

# ----------------------------------------------------------------------
# Ring bridge crossings
# ----------------------------------------------------------------------

set request_sync     [get_pins -hierarchical *u_ring_bridge?u_request_sync?stage1*/D]
set acknowledge_sync [get_pins -hierarchical *u_ring_bridge?u_acknowledge_sync?stage1*/D]
set held_request     [get_cells -hierarchical *u_ring_bridge?request_*]
set held_answer      [get_cells -hierarchical *u_ring_bridge?answer_*]

# The request level from ring_clk into its link_clk synchronizer. The
# clocks are asynchronous, so only the wire is bounded, to one link cycle.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# The acknowledge level from link_clk into its ring_clk synchronizer,
# bounded in the same way
set_max_delay 941 -ignore_clock_latency -from [get_clocks link_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks link_clk] -to $acknowledge_sync

# The request frame is held from before the request rises until the
# acknowledge is seen, and the link half loads it only after the
# synchronized request, so its bits need only arrive within one cycle.
set_max_delay 941 -ignore_clock_latency -from $held_request -to [get_clocks link_clk]
set_false_path -hold -from $held_request -to [get_clocks link_clk]

# The answer is held while the acknowledge is high, and the ring half
# loads it only after the synchronized acknowledge.
set_max_delay 941 -ignore_clock_latency -from $held_answer -to [get_clocks ring_clk]
set_false_path -hold -from $held_answer -to [get_clocks ring_clk]
