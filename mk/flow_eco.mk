# ======================================================================
# flow_eco.mk    Timing repair of the routed top
# ======================================================================

# The top's ECO (flow/link_cluster/eco.tcl) reads the routed database as
# route-link_cluster saved it, so it can run again, and writes
# 5_route.odb, which final-link_cluster reads. Its settings live here
# rather than in the top's config.mk, whose content every top stage
# digests.
#   ECO_EARLY_LAUNCH      ps by which the reset pipeline's last stage
#                         launches ahead of its leaf
#   ECO_SETUP_MARGIN      setup margin of the repair, ps
#   ECO_HOLD_MARGIN       hold margin, ps, as in the tree's repair
#   ECO_SLEW_MARGIN       slew and capacitance margin, percent
#   ECO_ROUTE_ITERATIONS  detailed-route iterations of the ECO route
TOP_ECO_SETTINGS = ECO_EARLY_LAUNCH=180 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 \
                   ECO_SLEW_MARGIN=10 ECO_ROUTE_ITERATIONS=32

.PHONY: eco-link_cluster
eco-link_cluster:
	cp $(TOP_WORK)/routed.odb $(TOP_RESULTS)/5_4_eco_in.odb
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/scripts/extract_spef.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract STAGE_DB=5_4_eco_in.odb $(TOP_STAGE))
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco $(TOP_STAGE) $(TOP_ECO_SETTINGS))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/eco.odb
	$(MAKE) --no-print-directory clock-report-link_cluster STAGE_DB=5_route.odb
