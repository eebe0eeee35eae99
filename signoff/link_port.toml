# ======================================================================
# link_port.toml    Sign-off configuration of the port partition
# ======================================================================

include = "signoff/link_port.limits.toml"
design  = "designs/link_port.json"

[files]
synth = "build/link_port/results/asap7/link_port/base/1_2_yosys.v"
odb   = "build/link_port/results/asap7/link_port/base/6_final.odb"
gds   = "build/link_port/results/asap7/link_port/base/6_final.gds"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit's model of the register file has the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/link_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/link_port.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Budgets as rebalanced once from flat timing (specification, section
# 11.5); the first budgets are in section 11.4

# Switch links, station in the spine
[[timing.port]]
name      = ["sw_*"]
modes     = ["func"]
input_ns  = [0.0, 0.62]
output_ns = [-0.010, 0.62]
load_ff   = 10.0

# Line links, cluster edge through the channel
[[timing.port]]
name      = ["line_rx_*"]
modes     = ["func"]
input_ns  = [-0.070, 0.50]

[[timing.port]]
name      = ["line_tx_ready"]
modes     = ["func"]
input_ns  = [-0.045, 0.48]

[[timing.port]]
name      = ["line_tx_valid", "line_tx_start", "line_tx_data*"]
modes     = ["func"]
output_ns = [-0.005, 0.47]
load_ff   = 4.0

# Register ring and scan chain ends, neighbour partition or spine
[[timing.port]]
name      = ["ring_up_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.57]

[[timing.port]]
name      = ["ring_down_in_*", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.39]

[[timing.port]]
name      = ["ring_up_out_*", "ring_down_out_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.62]
load_ff   = 4.0

# Reset pipeline leaf in the spine
[[timing.port]]
name      = ["port_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.39]

# Shift runs on the functional tree and takes the functional hold
# budgets of the line and switch ports
[[timing.port]]
name      = ["line_rx_*"]
modes     = ["shift"]
input_ns  = [-0.070, 5.1]

[[timing.port]]
name      = ["line_tx_ready"]
modes     = ["shift"]
input_ns  = [-0.045, 5.1]

[[timing.port]]
name      = ["line_tx_valid", "line_tx_start", "line_tx_data*"]
modes     = ["shift"]
output_ns = [-0.005, 5.1]

[[timing.port]]
name      = ["sw_*"]
modes     = ["shift"]
output_ns = [-0.010, 5.1]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# The partition has no clock gate and no reset synchronizer, so nothing
# inside reads test_mode. The pin stays in the port list of the
# specification (section 3.2) with the cluster's other test pins.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock gate or reset synchronizer for test_mode to control"
