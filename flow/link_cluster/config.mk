# ======================================================================
# config.mk    Flow settings of the link_cluster top level
# ======================================================================

export DESIGN_NAME       = link_cluster
export DESIGN_NICKNAME   = link_cluster
export PLATFORM          = asap7

export VERILOG_FILES     = $(sort $(wildcard $(ROOT)/rtl/*.v))
export SDC_FILE          = $(ROOT)/constraints/link_cluster.func.sdc

# link_port is read from its views, so its RTL stays a black box. From
# the clock tree on, the views carry the partition's own insertion delay
# (PARTITION_VIEWS, see view_latency.tcl).
VIEWS                    = $(ROOT)/build/link_port/views
PARTITION_VIEWS         ?= $(VIEWS)
export SYNTH_BLACKBOXES  = link_port
export ADDITIONAL_LEFS   = $(VIEWS)/link_port.lef
export ADDITIONAL_LIBS   = $(PARTITION_VIEWS)/link_port_slow.lib

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

export CORNER            = WC
export ASAP7_USE_VT      = RVT SLVT
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/link_port_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/link_port_fast.lib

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
# whose width is set by the south-edge pins. The strip under the bottom
# row and over the top row carries the ring across the spine (118 bits
# from u_port0's south edge to u_port7's, 118 from u_port3's north edge
# to u_port4's) and the bridge's links to u_port0 and u_port7. At 5 um
# the first global route overflowed by 7,360 at the two south corners of
# the spine (link_cluster_route_2); 14 um gives the strip about three
# times the horizontal tracks.
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/link_cluster/die_size.tcl
export LINE_MARGIN       = 2.16
export EDGE_STRIP        = 14.0
export PARTITION_CHANNEL = 10.0

# Each line port gets a BUFx2 at its pin, in a strip of rows between the
# core edge and its partition column. A 2.16 um strip leaves rows of
# 1.08 um past MACRO_ROWS_HALO_X, which hold a tap cell at each end and
# three buffers (20 sites). The partition's line pins come up to four to
# a row's height, so some buffers take the next row. The two strips add
# 4.32 um to the die width, paid for by the spine: at a fill of 0.69 its
# 4,384 south pins need 175 um instead of 180, and 31% of its M5 and M7
# tracks stay free for straps and vias. The die is 632.704 um wide.
export LINE_STRIP        = 2.16
export SOUTH_PIN_FILL    = 0.69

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
export POST_PDN_TCL      = $(ROOT)/flow/link_cluster/post_pdn.tcl

# pdngen ends the spine's M6 straps 0.103 um short of the mirrored
# partitions, where the detailed route of link_cluster_route_4 left all
# its 170 violations. post_pdn.tcl cuts each end within STRAP_NEAR um of
# a partition back to STRAP_CLEAR um from it (spine_straps.tcl), as
# link_cluster_eco_1 did on its routed database.
export STRAP_CLEAR       = 2.7
export STRAP_NEAR        = 1.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/link_cluster/station_fence.tcl
export STATION_DENSITY   = 0.45
export FENCE_CHANNEL     = 2.16

export PLACE_DENSITY     = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Long spine nets were repaired against the full slew limit on placement
# estimates, and 325 pins came out over it on the extracted layout (worst
# 445 ps, a placement buffer that an INVx2 fed over a spine net,
# link_cluster_signoff_5). The repairs at placement and at the global
# route keep a fifth of the limits in hand, so that such nets are
# repeated from the start.
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20

# The stock port buffers are left to the global placer and named by the
# resizer. Line ports and the partition columns' scan inputs get theirs
# after global placement instead (port_buffers.tcl): a BUFx2 in the line
# strip beside its partition pin, fixed, on a net named after the port,
# so that the later set_dont_touch on line* nets covers it. Switch pins
# reach their south-boundary flops directly.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/link_cluster/port_buffers.tcl
export LINE_PORT_BUFFER  = BUFx2_ASAP7_75t_R

export PRE_RESIZE_TCL    = $(ROOT)/flow/link_cluster/test_nets.tcl

# The partition columns' chain ends run down the spine on buffers of
# their own (scan_feedthrough.tcl), each STEP um from the last and INSET
# um from the column's edge
export SCAN_FEEDTHROUGH_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_FEEDTHROUGH_STEP   = 90
export SCAN_FEEDTHROUGH_INSET  = 6

# The resizer puts buffers on Steiner points over the partitions, up to
# 112 um from a free row across and 65 um up or down. The stock reach of
# 500 sites and 100 rows (27 um) left such buffers unplaced. The limit
# is given in microns and spans the die, so no buffer is left over.
export LEGALIZE_REACH    = 1200 300
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZE_REACH)}
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/link_cluster/place_repair.tcl

# ----------------------------------------------------------------------
# Scan chains and clock tree
# ----------------------------------------------------------------------

# The top's own flops form chains 8 to 11. They are stitched on the
# detailed placement, ahead of the tree.
export PRE_CTS_TCL       = $(ROOT)/flow/link_cluster/cts_prepare.tcl
export SCAN_CHAINS       = 4
export SCAN_FIRST_CHAIN  = 8
export SCAN_BAND_HEIGHT  = 2.16
export SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_R
export SCAN_END_AVOID    = *.stage1*

# The builder makes the register tree. The partition branch and the
# delay that puts the registers a partition insertion later are added
# after it (cts_repair.tcl), ahead of timing repair. Of the 781 ps mean
# insertion of link_cluster_route_5 most was cell delay: the tree is
# built of SLVT buffers, with BUFx16f on the trunk and the partition
# branch and 150 um between trunk buffers (link_cluster_cts_study: 901.7
# to 652.9 ps at SS on the global route, boundary skew 118.1 to 51.0 ps).
export CTS_BUF_LIST      = BUFx12_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_RING_BUFFER  = BUFx4_ASAP7_75t_SL
export CLOCK_TRUNK_STEP  = 150.0
export CLOCK_DELAY_STEP  = 34.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(ROOT)/flow/link_cluster/cts_repair.tcl
export FLOW_SDC_FILE     = $(ROOT)/constraints/link_cluster.flow.sdc
export FUNC_SDC_FILE     = $(ROOT)/constraints/link_cluster.func.sdc
export CTS_SNAPSHOTS     = 1

# One delay buffer gives 33.8 ps at SS ahead of a clock gate or the
# register root (link_cluster_cts_3). Hold is repaired 10 ps above the
# SDC's uncertainty, as in the partition, because flat timing reads hold
# a few ps worse.
export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# M8 and M9 carry the grid. The partitions block M1 to M6 (less the
# reserved M6 tracks), so over them the top routes on M7 and those
# tracks alone.
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/scripts/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENTS = M2 0.40 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The global route has no overflow since link_cluster_grt_8. The
# detailed route stops after a fixed number of iterations: the full route
# of link_cluster_eco_1 went from 17,624 violations to 2 in its first
# seven of 16. Each antenna round reruns the router's first passes over
# the whole top.
export DETAILED_ROUTE_END_ITERATION = 16
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ----------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which stops the final
# report's drop analysis
export PRE_FINAL_REPORT_TCL = $(ROOT)/flow/link_cluster/final_rc.tcl

# The partition's GDS holds its memories as empty cells. It is merged
# once the partition is routed (PARTITION_GDS, see flow_top.mk).
PARTITION_GDS           ?=
export ADDITIONAL_GDS    = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY  ?= fake.*
