# ======================================================================
# flow_eco_slew.mk    Slew repair of the routed top by threshold voltage
# ======================================================================

# The routed top after its ECO (routed_eco.odb) is copied to
# 5_7_slew_in.odb and extracted in a session of its own, and
# eco_slew.tcl swaps drivers of nets near or over the slew limit to a
# faster threshold voltage on those wires. No cell moves and no wire
# changes. The result, routed_slew.odb, is what the final stage reads.
#   ECO_VT_SLEW_MARGIN   margin under each pin's slew limit, percent
TOP_ECO_SLEW_SETTINGS = ECO_VT_SLEW_MARGIN=3

.PHONY: eco-slew-link_cluster
eco-slew-link_cluster:
	test -s $(TOP_WORK)/routed_eco.odb
	cp $(TOP_WORK)/routed_eco.odb $(TOP_RESULTS)/5_7_slew_in.odb
	cp $(TOP_WORK)/routed_eco.sdc $(TOP_RESULTS)/5_6_eco.sdc
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/scripts/extract_spef.tcl \
	    RUN_LOG_NAME_STEM=5_7_extract STAGE_DB=5_7_slew_in.odb $(TOP_STAGE))
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=5_7_slew $(TOP_STAGE) $(TOP_ECO_SLEW_SETTINGS))
	cp $(TOP_RESULTS)/5_7_slew.odb $(TOP_WORK)/routed_slew.odb
	cp $(TOP_WORK)/routed_eco.sdc $(TOP_WORK)/routed_slew.sdc
