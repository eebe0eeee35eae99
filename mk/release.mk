# ======================================================================
# release.mk    Rebuild of both levels and the full sign-off
# ======================================================================

# `make signoff` takes both levels from the RTL to GDS, writes the
# partition's views from its final layout, runs the sign-off command on
# each level and then the project's own checks. A stage runs again only
# when the content of its inputs changed (scripts/stage.sh), so a
# rebuilt checkout over a kept build folder resumes where it differs.

STAGE         = bash scripts/stage.sh

# The layouts of record are made on 8 threads, and a run repeats exactly
# only at the thread count it was made with
RELEASE_CORES = 8
RELEASE_MAKE  = $(MAKE) FLOW_CORES=$(RELEASE_CORES)

PORT_WORK     = build/link_port
PORT_RESULTS  = $(PORT_WORK)/results/asap7/link_port/base
TOP_STAGEWORK = build/link_cluster

PORT_RTL      = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard macros/*.v))
PORT_CONFIG   = flow/link_port/config.mk mk/flow.mk constraints/link_port.flow.sdc
TOP_CONFIG    = flow/link_cluster/config.mk mk/flow.mk mk/flow_top.mk \
                constraints/link_cluster.func.sdc

.PHONY: signoff rebuild-link_port rebuild-link_cluster signoff-runs own-checks

# Every run and check is made even after one fails, and the target
# fails at the end if any did
signoff: rebuild-link_port rebuild-link_cluster
	$(MAKE) --no-print-directory -k signoff-runs own-checks views

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

rebuild-link_port:
	$(STAGE) port-synth $(PORT_WORK)/synth.v $(PORT_RTL) $(PORT_CONFIG) flow/scripts/synth_rvt.tcl \
	    -- bash -c "$(RELEASE_MAKE) flow-link_port FLOW_TARGET=clean_synth && $(RELEASE_MAKE) synth-link_port"
	$(STAGE) port-floorplan $(PORT_WORK)/floorplan.odb $(PORT_WORK)/synth.v $(PORT_CONFIG) \
	    flow/scripts/core_size.tcl flow/scripts/scan_swap.tcl flow/scripts/make_tracks.tcl \
	    flow/scripts/macro_place.tcl flow/scripts/pdn.tcl flow/scripts/m6_straps.tcl \
	    flow/scripts/pin_place.tcl flow/scripts/post_pdn.tcl \
	    -- $(RELEASE_MAKE) floorplan-link_port FLOORPLAN_TARGET=do-floorplan
	$(STAGE) port-place $(PORT_WORK)/placed.odb $(PORT_WORK)/floorplan.odb $(PORT_CONFIG) \
	    flow/scripts/global_connect.tcl flow/scripts/place_repair.tcl \
	    -- $(RELEASE_MAKE) place-link_port PLACE_TARGET=do-place
	$(STAGE) port-cts $(PORT_WORK)/cts.odb $(PORT_WORK)/placed.odb $(PORT_CONFIG) \
	    flow/scripts/cts_prepare.tcl flow/scripts/scan_stitch.tcl flow/scripts/cts_repair.tcl \
	    -- $(RELEASE_MAKE) cts-link_port
	$(STAGE) port-grt $(PORT_WORK)/grt.odb $(PORT_WORK)/cts.odb $(PORT_CONFIG) flow/scripts/route_layers.tcl \
	    -- $(RELEASE_MAKE) grt-link_port
	$(STAGE) port-route $(PORT_WORK)/routed.odb $(PORT_WORK)/grt.odb $(PORT_CONFIG) \
	    -- $(RELEASE_MAKE) route-link_port
	$(STAGE) port-eco $(PORT_WORK)/eco.odb $(PORT_WORK)/routed.odb $(PORT_CONFIG) \
	    flow/scripts/extract_spef.tcl flow/scripts/eco_repair.tcl flow/scripts/pdn_repair.tcl \
	    flow/scripts/macro_straps.tcl flow/scripts/clear_under_supply.tcl flow/scripts/net_wires.tcl \
	    flow/scripts/eco_swap.tcl flow/scripts/eco_route.tcl flow/scripts/eco_route_retry.tcl \
	    -- $(RELEASE_MAKE) eco-link_port
	$(STAGE) port-final $(PORT_WORK)/final.odb $(PORT_WORK)/eco.odb $(PORT_CONFIG) \
	    -- $(RELEASE_MAKE) final-link_port
	$(STAGE) port-views $(PORT_WORK)/views/link_port_fast.lib $(PORT_WORK)/final.odb $(PORT_WORK)/final.gds \
	    flow/link_cluster/abstract.tcl flow/scripts/abstract_lef.tcl constraints/link_port.func.sdc \
	    -- $(RELEASE_MAKE) abstract-link_port ABSTRACT_FROM=6_final

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

TOP_WORK_DIR = build/link_cluster
TOP_RESULTS_DIR = $(TOP_WORK_DIR)/results/asap7/link_cluster/base

# Hook scripts by the stage that runs them, so that a change to the
# clock tree's script does not place the top again
TOP_DIR               = flow/link_cluster
TOP_FLOORPLAN_SCRIPTS = $(addprefix $(TOP_DIR)/,die_size.tcl partition_place.tcl pdn.tcl post_pdn.tcl \
                        spine_straps.tcl pin_place.tcl) \
                        flow/scripts/make_tracks.tcl
TOP_PLACE_SCRIPTS     = $(addprefix $(TOP_DIR)/,station_fence.tcl port_buffers.tcl test_nets.tcl scan_feedthrough.tcl \
                        place_repair.tcl report_timing.tcl)
TOP_CTS_SCRIPTS       = $(addprefix $(TOP_DIR)/,cts_prepare.tcl scan_stitch.tcl cts_repair.tcl \
                        clock_report.tcl view_latency.tcl)
TOP_GRT_SCRIPTS       = $(TOP_DIR)/global_route.tcl $(TOP_DIR)/clock_report.tcl flow/scripts/route_layers.tcl \
                        $(TOP_DIR)/route_over_partitions.tcl
TOP_ECO_SCRIPTS       = $(addprefix $(TOP_DIR)/,eco_shift.tcl eco.tcl eco_place.tcl) \
                        constraints/link_cluster.shift.sdc mk/flow_eco.mk
TOP_ROUTE_ECO_SCRIPTS = $(addprefix $(TOP_DIR)/,eco_route_names.tcl eco_route_ring.tcl eco_route.tcl \
                        eco_route_shift.tcl eco_route_detail.tcl eco_route_common.tcl eco_place.tcl net_names.tcl) \
                        flow/scripts/extract_spef.tcl flow/scripts/net_wires.tcl flow/scripts/router_count.tcl \
                        constraints/link_cluster.shift.sdc mk/flow_eco_route.mk
TOP_ROUTE_SCRIPTS     = $(TOP_DIR)/route_detail_layers.tcl
TOP_SLEW_SCRIPTS      = $(TOP_DIR)/eco_slew.tcl flow/scripts/extract_spef.tcl mk/flow_eco_slew.mk
TOP_FINAL_SCRIPTS     = $(TOP_DIR)/final_rc.tcl $(TOP_DIR)/net_names.tcl $(TOP_DIR)/clock_report.tcl

# The top in three steps, so that a trial can stop at placement or at
# the global route, where ideas are judged
.PHONY: rebuild-link_cluster-floorplan rebuild-link_cluster-place rebuild-link_cluster-grt

rebuild-link_cluster-floorplan:
	$(STAGE) top-synth $(TOP_WORK_DIR)/synth.v $(PORT_RTL) $(TOP_CONFIG) $(PORT_WORK)/views/link_port.lef \
	    flow/link_cluster/synth.tcl \
	    -- bash -c "$(RELEASE_MAKE) flow-link_cluster FLOW_TARGET=clean_synth && $(RELEASE_MAKE) synth-link_cluster"
	$(STAGE) top-floorplan $(TOP_WORK_DIR)/floorplan.odb $(TOP_WORK_DIR)/synth.v $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS) \
	    -- $(RELEASE_MAKE) floorplan-link_cluster FLOORPLAN_TARGET=do-floorplan

# Synthesis and floorplan read only the partition's LEF, which its views
# from the global route on share with the final ones; placement times
# the partition by its Liberty view
rebuild-link_cluster-place: rebuild-link_cluster-floorplan
	$(STAGE) top-place $(TOP_WORK_DIR)/placed.odb $(TOP_WORK_DIR)/floorplan.odb $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) \
	    $(PORT_WORK)/views/link_port_slow.lib \
	    -- $(RELEASE_MAKE) place-link_cluster PLACE_TARGET=do-place

rebuild-link_cluster-grt: rebuild-link_cluster-place
	$(STAGE) top-cts $(TOP_WORK_DIR)/cts.odb $(TOP_WORK_DIR)/placed.odb $(TOP_CONFIG) $(TOP_CTS_SCRIPTS) \
	    $(PORT_WORK)/views/link_port_slow.lib $(PORT_WORK)/views/link_port_fast.lib \
	    -- $(RELEASE_MAKE) cts-link_cluster
	$(STAGE) top-grt $(TOP_WORK_DIR)/grt.odb $(TOP_WORK_DIR)/cts.odb $(TOP_CONFIG) $(TOP_GRT_SCRIPTS) \
	    -- $(RELEASE_MAKE) grt-link_cluster

# The top's ECO sits between the global route and the detailed route:
# hold repair under the shift constraints, the reset stage's early
# launch, and setup, hold and slew repair under the flow's, each closed
# by an incremental global route. TOP_ECO=0 routes the global route as
# grt-link_cluster saved it.
TOP_ECO ?= 1
ifeq ($(TOP_ECO),1)
TOP_ROUTE_FROM = $(TOP_WORK_DIR)/eco
else
TOP_ROUTE_FROM = $(TOP_WORK_DIR)/grt
endif

.PHONY: rebuild-link_cluster-eco
rebuild-link_cluster-eco: rebuild-link_cluster-grt
ifeq ($(TOP_ECO),1)
	$(STAGE) top-eco $(TOP_WORK_DIR)/eco.odb $(TOP_WORK_DIR)/grt.odb $(TOP_CONFIG) $(TOP_ECO_SCRIPTS) \
	    $(TOP_DIR)/clock_report.tcl \
	    -- $(RELEASE_MAKE) eco-link_cluster
endif

# The flow's detailed route returns whatever count it ends with, so the
# top's route stage fails unless the router's report exists and holds no
# violation (as flow/scripts/router_count.tcl does for the routed ECO)
route_clean = test -f $(1) && ! grep -q 'violation type:' $(1) || \
              { echo 'Error: the detailed route left violations or no report in $(1)'; exit 1; }

# The ECO on the routed top routes every net again in its detailed route
# (about three hours on 8 threads, link_cluster_eco_3). TOP_ROUTE_ECO=0
# takes the routed top to the final stage as the detailed route left it.
TOP_ROUTE_ECO ?= 1

# The routed ECO is followed by the slew repair on its final wires, which
# swaps threshold voltages only (mk/flow_eco_slew.mk).
ifeq ($(TOP_ROUTE_ECO),1)
TOP_FINAL_FROM = $(TOP_WORK_DIR)/routed_slew
else
TOP_FINAL_FROM = $(TOP_WORK_DIR)/routed
endif

rebuild-link_cluster: rebuild-link_cluster-eco
	$(STAGE) top-route $(TOP_WORK_DIR)/routed.odb $(TOP_ROUTE_FROM).odb $(TOP_CONFIG) $(TOP_ROUTE_SCRIPTS) \
	    -- bash -c "cp $(TOP_ROUTE_FROM).odb $(TOP_RESULTS_DIR)/5_1_grt.odb && \
	                cp $(TOP_ROUTE_FROM).sdc $(TOP_RESULTS_DIR)/5_1_grt.sdc && \
	                $(RELEASE_MAKE) route-link_cluster PRE_DETAIL_ROUTE_TCL=$(ROOT)/$(TOP_ROUTE_SCRIPTS) && \
	                $(call route_clean,$(TOP_WORK_DIR)/reports/asap7/link_cluster/base/5_route_drc.rpt)"
ifeq ($(TOP_ROUTE_ECO),1)
	$(STAGE) top-route-eco $(TOP_WORK_DIR)/routed_eco.odb $(TOP_WORK_DIR)/routed.odb $(TOP_CONFIG) \
	    $(TOP_ROUTE_ECO_SCRIPTS) \
	    -- $(RELEASE_MAKE) eco-route-link_cluster
	$(STAGE) top-slew $(TOP_WORK_DIR)/routed_slew.odb $(TOP_WORK_DIR)/routed_eco.odb $(TOP_CONFIG) \
	    $(TOP_SLEW_SCRIPTS) \
	    -- $(RELEASE_MAKE) eco-slew-link_cluster
endif
	$(STAGE) top-final $(TOP_WORK_DIR)/final.gds $(TOP_FINAL_FROM).odb $(TOP_CONFIG) $(TOP_FINAL_SCRIPTS) \
	    $(PORT_RESULTS)/6_final.gds \
	    -- bash -c "cp $(TOP_FINAL_FROM).odb $(TOP_RESULTS_DIR)/5_route.odb && $(RELEASE_MAKE) final-link_cluster"

# ----------------------------------------------------------------------
# Sign-off runs and own checks
# ----------------------------------------------------------------------

signoff-runs: signoff-link_port signoff-link_cluster

.PHONY: signoff-link_port signoff-link_cluster
signoff-link_port signoff-link_cluster: signoff-%:
	signoff run signoff/$*.toml -j 8

# Flat timing reads both sign-off runs' layouts and parasitics
own-checks: check-xprop check-latency check-vt-link_port check-vt-link_cluster check-floorplan \
            check-scan-link_port check-scan-link_cluster bus-plan check-top-drop \
            check-net-names-guard check-router-count-guard latency-ports latency-ports-gate \
            check-abstract check-abstract-guard check-vt-cases
	$(MAKE) --no-print-directory check-wires WIRES_ODB=$(PORT_WORK)/final.odb
	$(MAKE) --no-print-directory check-wires WIRES_ODB=$(TOP_WORK_DIR)/final.odb
	$(MAKE) --no-print-directory flat-timing
