# ======================================================================
# link_port.shift.sdc    Partition constraints, scan shift mode
# ======================================================================

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports link_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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

set switch_outputs [get_ports {sw_tx_ready sw_tx_credit_* sw_rx_valid sw_rx_lane* sw_rx_data*}]
set line_outputs   [get_ports {line_tx_valid line_tx_start line_tx_data*}]
set ring_outputs   [get_ports {ring_up_out_* ring_down_out_*}]
set scan_output    [get_ports scan_out*]
set test_inputs    [get_ports {scan_en test_mode}]
set data_inputs    [get_ports {sw_* line_* ring_* port_rst_n scan_in*} -filter "direction == input"]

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
# gates are open through their test pin
set_case_analysis 1 $test_inputs

# ----------------------------------------------------------------------
# Port budgets on scan_clk
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Every port, chain ends included
set_input_delay  {*}$scan_reference -max 5100 $data_inputs
set_input_delay  {*}$scan_reference -min 0    $data_inputs
set_input_delay  {*}$scan_reference -max 5100 $test_inputs
set_input_delay  {*}$scan_reference -min 0    $test_inputs
set_output_delay {*}$scan_reference -max 5100 [all_outputs]
set_output_delay {*}$scan_reference -min 0    [all_outputs]

# Both levels shift on the functional tree, so the line and switch ports
# take the hold budgets as rebalanced from flat timing (specification,
# section 11.5)
set_input_delay  {*}$scan_reference -min -70  [get_ports line_rx_*]
set_input_delay  {*}$scan_reference -min -45  [get_ports line_tx_ready]
set_output_delay {*}$scan_reference -min -5   $line_outputs
set_output_delay {*}$scan_reference -min -10  $switch_outputs
