# ======================================================================
# link_port.flow.sdc    Partition constraints for the implementation flow
# ======================================================================

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name link_clk -period 941 [get_ports link_clk]

set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold  8  [get_clocks link_clk]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories with a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------

set switch_inputs  [get_ports {sw_tx_valid sw_tx_lane* sw_tx_data* sw_rx_ready sw_rx_credit_*}]
set switch_outputs [get_ports {sw_tx_ready sw_tx_credit_* sw_rx_valid sw_rx_lane* sw_rx_data*}]
set line_inputs    [get_ports line_rx_*]
set line_ready     [get_ports line_tx_ready]
set line_outputs   [get_ports {line_tx_valid line_tx_start line_tx_data*}]
set ring_up_inputs [get_ports ring_up_in_*]
set ring_dn_inputs [get_ports ring_down_in_*]
set ring_outputs   [get_ports {ring_up_out_* ring_down_out_*}]
set reset_input    [get_ports port_rst_n]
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
# Port budgets on link_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set link_reference [at_mean_arrival link_clk]

# Budgets as rebalanced once from flat timing (specification, section
# 11.5); the first budgets are in section 11.4

# Switch links, station in the spine
set_input_delay  {*}$link_reference -max 620 $switch_inputs
set_input_delay  {*}$link_reference -min 0   $switch_inputs
set_output_delay {*}$link_reference -max 620 $switch_outputs
set_output_delay {*}$link_reference -min -10 $switch_outputs

# Line links, FEC sublayer beyond the cluster edge
set_input_delay  {*}$link_reference -max 500 $line_inputs
set_input_delay  {*}$link_reference -min -70 $line_inputs
set_input_delay  {*}$link_reference -max 480 $line_ready
set_input_delay  {*}$link_reference -min -45 $line_ready
set_output_delay {*}$link_reference -max 470 $line_outputs
set_output_delay {*}$link_reference -min -5  $line_outputs

# Register ring, neighbour partition or spine
set_input_delay  {*}$link_reference -max 570 $ring_up_inputs
set_input_delay  {*}$link_reference -min 0   $ring_up_inputs
set_input_delay  {*}$link_reference -max 390 $ring_dn_inputs
set_input_delay  {*}$link_reference -min 0   $ring_dn_inputs
set_output_delay {*}$link_reference -max 620 $ring_outputs
set_output_delay {*}$link_reference -min 0   $ring_outputs

# Reset pipeline leaf in the spine
set_input_delay  {*}$link_reference -max 390 $reset_input
set_input_delay  {*}$link_reference -min 0   $reset_input

# Scan chain ends, neighbour partition or spine
set_input_delay  {*}$link_reference -max 390 $scan_input
set_input_delay  {*}$link_reference -min 0   $scan_input
set_output_delay {*}$link_reference -max 620 $scan_output
set_output_delay {*}$link_reference -min 0   $scan_output

# scan_en and test_mode are left free so that scan paths get hold repair
# on the functional tree. On link_clk with no outside delay they are held
# far tighter than in shift, so shift setup closes as well.
set_input_delay  {*}$link_reference -max 0 $test_inputs
set_input_delay  {*}$link_reference -min 0 $test_inputs
