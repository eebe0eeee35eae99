# ======================================================================
# flow_eco.mk    Timing repair of the globally routed top
# ======================================================================

# The top's ECO reads the global route as grt-link_cluster saved it, so
# it can run again, and writes 5_1_grt.odb, which route-link_cluster
# reads. It runs in two sessions: hold repair under the shift
# constraints (eco_shift.tcl), then the early launch of the reset
# pipeline's last stage and timing and slew repair under the flow's
# (eco.tcl), each on the global route's parasitics and closed by an
# incremental global route. link_cluster_eco_1 made the same repairs on
# the detailed route and then routed the whole top again (2 hours 37
# minutes); ahead of the detailed route they cost no second route. Its
# settings live here rather than in the top's config.mk, whose content
# every top stage digests.
#   ECO_EARLY_LAUNCH      ps by which the reset pipeline's last stage
#                         launches ahead of its leaf
#   ECO_SETUP_MARGIN      setup margin of the repair, ps
#   ECO_HOLD_MARGIN       hold margin, ps, as in the tree's repair
#   ECO_SHIFT_HOLD_MARGIN hold margin of the shift-mode repair, ps
#   ECO_SLEW_MARGIN       slew and capacitance margin, percent
#   ECO_SHIFT_SDC         the shift-mode constraints
#   ECO_SHIFT_LEFT_*      endpoints that the shift-mode repair leaves
#                         under MARGIN ps get a DELAY_CELL each, for up
#                         to ROUNDS rounds; more than LIMIT stop the ECO
TOP_ECO_SETTINGS = ECO_EARLY_LAUNCH=180 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_SHIFT_HOLD_MARGIN=25 \
                   ECO_SLEW_MARGIN=10 \
                   ECO_SHIFT_LEFT_MARGIN=10 ECO_SHIFT_LEFT_LIMIT=500 ECO_SHIFT_LEFT_ROUNDS=8 \
                   ECO_SHIFT_DELAY_CELL=HB2xp67_ASAP7_75t_R \
                   ECO_SHIFT_SDC=$(ROOT)/constraints/link_cluster.shift.sdc

.PHONY: eco-link_cluster
eco-link_cluster:
	test -s $(TOP_WORK)/grt.odb
	cp $(TOP_WORK)/grt.odb $(TOP_RESULTS)/5_1_eco_in.odb
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/eco_shift.tcl \
	    RUN_LOG_NAME_STEM=5_1_eco_shift $(TOP_STAGE) $(TOP_ECO_SETTINGS))
	$(call flow_make,link_cluster,run RUN_SCRIPT=$(ROOT)/flow/link_cluster/eco.tcl \
	    RUN_LOG_NAME_STEM=5_1_eco $(TOP_STAGE) $(TOP_ECO_SETTINGS))
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/eco.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_WORK)/eco.sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_eco.odb
	$(MAKE) --no-print-directory clock-report-link_cluster STAGE_DB=5_1_eco.odb
