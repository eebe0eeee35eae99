# ======================================================================
# link_cluster.shift.sdc    Cluster constraints, scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# scan_clk drives both clock pins, so the link and ring registers shift
# as one domain
create_clock -name scan_clk -period 10000 [get_ports {link_clk ring_clk}]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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

set switch_outputs [get_ports {sw*_tx_ready sw*_tx_credit_* sw*_rx_valid sw*_rx_lane* sw*_rx_data*}]
set line_outputs   [get_ports {line*_tx_valid line*_tx_start line*_tx_data*}]
set ring_outputs   [get_ports ring_out_*]
set scan_output    [get_ports scan_out*]
set test_inputs    [get_ports {scan_en test_mode}]
set data_inputs    [get_ports {sw* line* ring_in_* link_rst_n ring_rst_n scan_in*} -filter "direction == input"]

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

# Shift holds scan_en and test_mode high: flops take scan_in, clock
# gates are open through their test pin, reset_sync is bypassed
set_case_analysis 1 $test_inputs

# ----------------------------------------------------------------------
# Port budgets on scan_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Every port, resets and chain ends included
set_input_delay  {*}$scan_reference -max 3000 $data_inputs
set_input_delay  {*}$scan_reference -min 0    $data_inputs
set_input_delay  {*}$scan_reference -max 3000 $test_inputs
set_input_delay  {*}$scan_reference -min 0    $test_inputs
set_output_delay {*}$scan_reference -max 3000 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]
