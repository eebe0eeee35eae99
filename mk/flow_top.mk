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

abstract-link_port: $(addprefix abstract-link_port-,$(VIEW_CORNERS))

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
	$(call flow_make,link_cluster,floorplan)
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

place-link_cluster:
	$(call flow_make,link_cluster,place)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc
	$(MAKE) --no-print-directory timing-link_cluster

# Own paths at SS from the placed database
timing-link_cluster:
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/report_timing.tcl \
	    RUN_LOG_NAME_STEM=3_timing)

