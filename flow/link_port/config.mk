# ======================================================================
# config.mk    Flow settings of the link_port partition
# ======================================================================

export DESIGN_NAME               = link_port
export DESIGN_NICKNAME           = link_port
export PLATFORM                  = asap7

export VERILOG_FILES             = $(sort $(wildcard $(ROOT)/rtl/*.v))
export SDC_FILE                  = $(ROOT)/constraints/link_port.flow.sdc
export FUNC_SDC_FILE             = $(ROOT)/constraints/link_port.func.sdc
export VERILOG_TOP_PARAMS        = LANES 8

export ADDITIONAL_LEFS           = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS           = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                   $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY           = fake.*

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The macros have only a typical view, so it is read at both corners
export CORNER                    = WC
export ASAP7_USE_VT              = RVT SLVT
export CORNERS                   = slow fast
export SLOW_LIB_FILES            = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES            = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Mapping uses RVT only, and SLVT comes in through timing repair. The
# stock adder map (FAx1, HAxp5) gives slower carry chains than ABC's own
# logic on this kit, so it is left out, and Yosys's generic ABC pass is
# skipped, so that ABC runs once, on the cell library.
export SYNTH_SCRIPT              = $(ROOT)/flow/scripts/synth_rvt.tcl
export ADDER_MAP_FILE            =
export SYNTH_ARGS                = -noabc
export ABC_AREA                  = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export CORE_TARGET_UTIL          = 0.52
export CORE_ASPECT               = 0.575
export CORE_EDGE_MARGIN          = 2.16
export PRE_FLOORPLAN_TCL         = $(ROOT)/flow/scripts/core_size.tcl
export POST_FLOORPLAN_TCL        = $(ROOT)/flow/scripts/scan_swap.tcl
export M6_RESERVED_PHASE         = 2

export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M6
export MIN_CLK_ROUTING_LAYER     = M4

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

# Every macro is placed by the script. The stock macro placer still
# runs after it and, with no halo, leaves the fixed macros as they are.
export MACRO_PLACEMENT_TCL       = $(ROOT)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO          = 0 0
export MACRO_ROWS_HALO_X         = 2.16
export MACRO_ROWS_HALO_Y         = 1.08
export LINE_STRIP                = 14.0
export REPLAY_PAIR_GAP           = 12.0
export SPINE_STRIP               = 10.0
export REGFILE_CHANNEL           = 8.64
export STAGING_PATTERN           = *staging*
export POOL_PATTERN              = *pool*

# ----------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------

export PDN_TCL                   = $(ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL              = $(ROOT)/flow/scripts/post_pdn.tcl
export M6_STRAP_PITCH            = 2.688
export LINE_EDGE                 = west
export SPINE_EDGE                = east

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY             = 0.55
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1
export POST_GLOBAL_PLACE_TCL     = $(ROOT)/flow/scripts/global_connect.tcl
export POST_DETAIL_PLACE_TCL     = $(ROOT)/flow/scripts/place_repair.tcl

# ----------------------------------------------------------------------
# Scan chains and clock tree
# ----------------------------------------------------------------------

# Chains are stitched on the detailed placement, ahead of the tree, so
# the global placement is the same with or without them
export PRE_CTS_TCL               = $(ROOT)/flow/scripts/cts_prepare.tcl
export SCAN_CHAINS               = 4
export SCAN_BAND_HEIGHT          = 2.16
export SCAN_PORT_BUFFER          = BUFx2_ASAP7_75t_R
export SCAN_END_AVOID            = *.stage1*

# SLVT clock buffers: on link_port_route_4's routed layout the same
# buffers swapped to SLVT took the insertion from 333.7 to 230.0 ps at SS
# (link_cluster_cts_study), which the top's tree then need not match
export CTS_BUF_LIST              = BUFx12_ASAP7_75t_SL
export CTS_PORT_LATE_LIMIT       = 32
export CTS_PORT_EARLY_FLOOR      = 5
export SKIP_CTS_REPAIR_TIMING    = 1
export POST_CTS_TCL              = $(ROOT)/flow/scripts/cts_repair.tcl
export FLOW_SDC_FILE             = $(ROOT)/constraints/link_port.flow.sdc
export CTS_SNAPSHOTS             = 1

# Flat timing at the top reads hold inside a block 4 to 6 ps worse than
# the block alone, and the flow's estimate differs from extraction by a
# few more, so hold is repaired to 10 ps above the SDC's uncertainty
export HOLD_SLACK_MARGIN         = 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL      = $(ROOT)/flow/scripts/route_layers.tcl

# On the first routed pass the worst paths' nets took three times their
# Steiner length in detours, so critical nets are routed first and with
# the layers' resistance in view
export ENABLE_RESISTANCE_AWARE   = 1
export GLOBAL_ROUTE_ARGS         = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                   -critical_nets_percentage 5 -verbose
export ROUTE_LAYER_ADJUSTMENTS   = M2 0.40 M3 0.30 M4 0.20 M5 0.15 M6 0.10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

# The flow's extraction and sign-off's differ by a few ps, so the ECO
# repairs to a margin above zero
export ECO_SETUP_MARGIN          = 5
export ECO_HOLD_MARGIN           = 10
export ECO_SLEW_MARGIN           = 10

# Extra M5 straps over the register files and in the channels between
# macros (macro_straps.tcl). With one strap pair over each 8.36 um
# register file, sign-off read 2.08% and 2.20% of static drop against
# 1% (link_port_route_2). Signal wires near the new shapes are
# destroyed ahead of the ECO's detailed route (clear_under_supply.tcl),
# since a first trial left one under a new strap, unreported, and LVS
# found the short (link_port_ir_1). The ECO's detailed route then takes
# about an hour.
export ECO_MACRO_STRAPS         ?= 1
