# ======================================================================
# config.mk    Flow settings of the link_cluster top level
# ======================================================================

export DESIGN_NAME       = link_cluster
export DESIGN_NICKNAME   = link_cluster
export PLATFORM          = asap7

export VERILOG_FILES     = $(sort $(wildcard $(ROOT)/rtl/*.v))
export SDC_FILE          = $(ROOT)/constraints/link_cluster.func.sdc

# link_port is read from its placed views, so its RTL stays a black box
VIEWS                    = $(ROOT)/build/link_port/views
export SYNTH_BLACKBOXES  = link_port
export ADDITIONAL_LEFS   = $(VIEWS)/link_port.lef
export ADDITIONAL_LIBS   = $(VIEWS)/link_port_slow.lib

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

export CORNER            = WC
export ASAP7_USE_VT      = RVT SLVT
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(VIEWS)/link_port_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(VIEWS)/link_port_fast.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_SCRIPT      = $(ROOT)/flow/link_cluster/synth.tcl
export ADDER_MAP_FILE    =
export SYNTH_ARGS        = -noabc
export ABC_AREA          = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The die follows from the partition outline, the channels and the spine,
# whose width is set by the south-edge pins.
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/link_cluster/die_size.tcl
export LINE_MARGIN       = 2.16
export EDGE_STRIP        = 5.0
export PARTITION_CHANNEL = 10.0
export SOUTH_PIN_FILL    = 0.67

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(ROOT)/flow/link_cluster/partition_place.tcl
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ----------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------

export PDN_TCL           = $(ROOT)/flow/link_cluster/pdn.tcl
export POST_PDN_TCL      = $(ROOT)/flow/link_cluster/pin_place.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/link_cluster/station_fence.tcl
export STATION_DENSITY   = 0.45
export FENCE_CHANNEL     = 2.16

export PLACE_DENSITY     = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Line pins face their partition pins across the core margin, and switch
# pins their south-boundary flops, so port buffers would only add delay
# (about 70 ps on a line input).
export DONT_BUFFER_PORTS = 1

export PRE_RESIZE_TCL    = $(ROOT)/flow/link_cluster/test_nets.tcl

# The resizer puts buffers on Steiner points over the partitions, up to
# 112 um from a free row across and 65 um up or down. The stock reach of
# 500 sites and 100 rows (27 um) left such buffers unplaced. The limit
# is given in microns and spans the die, so no buffer is left over.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 300}
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/link_cluster/place_repair.tcl
