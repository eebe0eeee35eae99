# ======================================================================
# flow_top.mk    Partition views and flow stages of link_cluster
# ======================================================================

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

VIEW_DIR      = $(ROOT)/build/link_port/views
VIEW_CORNERS  = slow typical fast
ABSTRACT_FROM ?= 3_place

.PHONY: abstract-link_port $(addprefix abstract-link_port-,$(VIEW_CORNERS))

# Views of the final layout take its GDS along, for the top's merge and
# its sign-off
abstract-link_port: $(addprefix abstract-link_port-,$(VIEW_CORNERS))
	if [ "$(ABSTRACT_FROM)" = 6_final ]; then \
	    cp $(call flow_results,link_port)/6_final.gds $(VIEW_DIR)/link_port.gds; \
	else \
	    rm -f $(VIEW_DIR)/link_port.gds; \
	fi

# One session a corner, in a work area of its own under views/
$(addprefix abstract-link_port-,$(VIEW_CORNERS)): abstract-link_port-%:
	test -f $(call flow_results,link_port)/$(ABSTRACT_FROM).odb
	mkdir -p $(VIEW_DIR)
	$(MAKE) --no-print-directory -C $(VIEW_DIR) -f $(FLOW_HOME)/Makefile \
	    FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=$(ROOT)/flow/link_port/config.mk \
	    WORK_HOME=$(VIEW_DIR) \
	    NUM_CORES=$(FLOW_CORES) \
	    VIEW_CORNER=$* \
	    VIEW_SOURCE=$(call flow_results,link_port)/$(ABSTRACT_FROM).odb \
	    VIEW_SDC=$(ROOT)/constraints/link_port.func.sdc \
	    VIEW_DIR=$(VIEW_DIR) \
	    run RUN_SCRIPT=$(ROOT)/flow/link_cluster/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$*
	test -s $(VIEW_DIR)/link_port_$*.lib
	echo "$(ABSTRACT_FROM)" > $(VIEW_DIR)/source.txt

# ----------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------

TOP_WORK    = $(call flow_work,link_cluster)
TOP_RESULTS = $(call flow_results,link_cluster)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/link_cluster/$(or $(FLOW_VARIANT),base)

.PHONY: synth-link_cluster floorplan-link_cluster place-link_cluster timing-link_cluster

synth-link_cluster:
	test -f $(VIEW_DIR)/link_port.lef
	$(call flow_make,link_cluster,synth)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	grep -E "Chip area|cells$$" $(TOP_REPORTS)/synth_stat.txt | tail -n 3

floorplan-link_cluster:
	$(call flow_make,link_cluster,$(FLOORPLAN_TARGET))
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

place-link_cluster:
	$(call flow_make,link_cluster,$(PLACE_TARGET))
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc
	$(MAKE) --no-print-directory timing-link_cluster

# Own paths at SS from the placed database
timing-link_cluster:
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/report_timing.tcl \
	    RUN_LOG_NAME_STEM=3_timing)

# ----------------------------------------------------------------------
# Views from the clock tree on
# ----------------------------------------------------------------------

# Partition insertion delay at SS and FF (ps) and the clock pin load of
# a built tree (fF), used while the views come from a partition without
# a tree. The insertion is the partition's first tree (link_port_cts_1).
# The partition's own clock report wins once it exists, and views with a
# tree are taken as they are.
PARTITION_INSERTION = slow 361 fast 199 clock_pin 5.0
PARTITION_REPORTS   = $(ROOT)/build/link_port/reports/asap7/link_port/$(or $(FLOW_VARIANT),base)
PARTITION_GDS_FILE  = $(call flow_results,link_port)/6_final.gds
TOP_VIEWS           = $(TOP_WORK)/views
TOP_STAGE           = PARTITION_VIEWS=$(TOP_VIEWS)

.PHONY: views-link_cluster cts-link_cluster grt-link_cluster route-link_cluster \
        final-link_cluster gds-link_cluster clock-report-link_cluster route-image-link_cluster

views-link_cluster:
	tclsh $(ROOT)/flow/link_cluster/view_latency.tcl $(VIEW_DIR) $(TOP_VIEWS) \
	    $(PARTITION_REPORTS) "$(PARTITION_INSERTION)"

# ----------------------------------------------------------------------
# Clock tree, routing and layout
# ----------------------------------------------------------------------

# Each stage starts from the database of the stage before it. After new
# partition views, 'make layout-link_cluster' rebuilds everything from
# the placed top, the ECO on the global route included.
.PHONY: layout-link_cluster
layout-link_cluster:
	$(MAKE) --no-print-directory cts-link_cluster
	$(MAKE) --no-print-directory grt-link_cluster
	$(MAKE) --no-print-directory eco-link_cluster
	$(MAKE) --no-print-directory route-link_cluster
	$(MAKE) --no-print-directory final-link_cluster

cts-link_cluster: views-link_cluster
	$(call flow_make,link_cluster,do-cts $(TOP_STAGE))
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_WORK)/cts.sdc
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_WORK)/scan_chains.txt
	$(MAKE) --no-print-directory clock-report-link_cluster STAGE_DB=4_cts.odb

grt-link_cluster:
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/global_route.tcl \
	    RUN_LOG_NAME_STEM=5_1_grt $(TOP_STAGE))
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/grt.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_WORK)/grt.sdc
	$(MAKE) --no-print-directory clock-report-link_cluster STAGE_DB=5_1_grt.odb

route-link_cluster:
	$(call flow_make,link_cluster,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_STAGE))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/routed.odb

final-link_cluster:
	$(call flow_make,link_cluster,do-finish $(TOP_STAGE))
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	$(MAKE) --no-print-directory clock-report-link_cluster STAGE_DB=6_final.odb
	$(MAKE) --no-print-directory gds-link_cluster

# The partition's GDS is merged whenever it exists. Without it the step
# fails, unless TOP_GDS_WITHOUT_PARTITION=1 asks for the top alone, with
# link_port as an empty cell, which is written as 6_final_top_only.gds so
# that it cannot pass for the merged layout.
gds-link_cluster:
ifneq ($(wildcard $(PARTITION_GDS_FILE)),)
	$(call flow_make,link_cluster,do-gds $(TOP_STAGE) PARTITION_GDS=$(PARTITION_GDS_FILE))
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
else ifeq ($(TOP_GDS_WITHOUT_PARTITION),1)
	rm -f $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final_top_only.gds
	$(call flow_make,link_cluster,do-gds $(TOP_STAGE) GDS_ALLOW_EMPTY='fake.*|link_port')
	mv $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final_top_only.gds
	cp $(TOP_RESULTS)/6_final_top_only.gds $(TOP_WORK)/final_top_only.gds
	@echo "GDS of the top alone: link_port is an empty cell, $(PARTITION_GDS_FILE) does not exist"
else
	@echo "Error: no partition GDS at $(PARTITION_GDS_FILE), so the top's GDS is not merged."
	@echo "TOP_GDS_WITHOUT_PARTITION=1 writes the top alone, with link_port as an empty cell."
	@false
endif

# Insertion, skew and boundary skew of a stage (own script), SS and FF
clock-report-link_cluster:
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/clock_report.tcl \
	    RUN_LOG_NAME_STEM=$(basename $(or $(STAGE_DB),4_cts.odb))_clock \
	    STAGE_DB=$(or $(STAGE_DB),4_cts.odb) $(TOP_STAGE))

route-image-link_cluster:
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/scripts/layout_image.tcl \
	    RUN_LOG_NAME_STEM=6_image STAGE_DB=$(or $(STAGE_DB),6_final.odb) \
	    IMAGE_ROUTED=$(or $(IMAGE_ROUTED),1) IMAGE_FILE=$(ROOT)/runs/link_cluster_route.png)
