# ======================================================================
# views.mk    Hand-off views of both levels
# ======================================================================

VIEWS_OUT      ?= $(ROOT)/build/views
VIEWS_CORES    ?= 4
VIEWS_LEVELS    = link_port link_cluster
VIEWS_CORNERS   = slow typical fast
VIEWS_MODES     = func shift
PYTHON_EXE     ?= python3

ifeq ($(strip $(VIEWS_OUT)),)
$(error VIEWS_OUT is empty)
endif

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# Final layouts as the sign-off configurations name them. Another
# layout is given by its files, and a missing one shows the target
# failing:
#   make views VIEWS_ODB_link_cluster=DIR/6_final.odb VIEWS_GDS_link_cluster=DIR/6_final.gds
signoff_file = $(addprefix $(ROOT)/,$(shell sed -n '/^\[files\]/,/^\[/ s/^$(2) *= *"\(.*\)"$$/\1/p' $(ROOT)/signoff/$(1).toml))

VIEWS_ODB_link_port    ?= $(call signoff_file,link_port,odb)
VIEWS_GDS_link_port    ?= $(call signoff_file,link_port,gds)
VIEWS_ODB_link_cluster ?= $(call signoff_file,link_cluster,odb)
VIEWS_GDS_link_cluster ?= $(call signoff_file,link_cluster,gds)

# Macro models by level and corner. The memories have a typical view
# only. The top reads the partition's views that it was built with.
VIEWS_PARTITION   ?= $(ROOT)/build/link_port/views
VIEWS_MEMORY_LIBS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeregfile_128x64.lib)
VIEWS_MODELS       = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARTITION)/link_port_$(corner).lib)

views_libs = $(if $(filter link_cluster,$(1)),$(VIEWS_PARTITION)/link_port_$(2).lib,$(VIEWS_MEMORY_LIBS))

# One OpenROAD session of the flow: $(1) level, $(2) script under
# flow/views, $(3) log name, $(4) corner, $(5) more settings
define views_run
	mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/work/$(1)
	$(MAKE) --no-print-directory -C $(VIEWS_OUT)/work/$(1) -f $(FLOW_HOME)/Makefile \
	    FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	    WORK_HOME=$(VIEWS_OUT)/work/$(1) \
	    NUM_CORES=$(VIEWS_CORES) \
	    VIEW_SOURCE=$(VIEWS_ODB_$(1)) \
	    VIEW_OUT=$(VIEWS_OUT)/$(1) \
	    VIEW_CORNER=$(4) \
	    VIEW_LIBS='$(call views_libs,$(1),$(4))' \
	    $(5) \
	    run RUN_SCRIPT=$(ROOT)/flow/views/$(2).tcl RUN_LOG_NAME_STEM=$(3)
endef

# ----------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------

.PHONY: views handoff-manifest $(addprefix handoff-,$(VIEWS_LEVELS))

views:
	rm -f $(VIEWS_OUT)/MANIFEST.txt
	$(MAKE) --no-print-directory handoff-link_port
	$(MAKE) --no-print-directory handoff-link_cluster
	$(MAKE) --no-print-directory handoff-manifest

# One session at a time, in this order, since the models read the
# extraction
$(addprefix handoff-,$(VIEWS_LEVELS)): handoff-%:
	rm -rf $(VIEWS_OUT)/$* $(VIEWS_OUT)/work/$*
	$(MAKE) --no-print-directory handoff-source-$*
	$(MAKE) --no-print-directory handoff-gds-$*
	$(MAKE) --no-print-directory handoff-extract-$*
	$(MAKE) --no-print-directory handoff-netlist-$*
	$(MAKE) --no-print-directory handoff-sdc-$*-func
	$(MAKE) --no-print-directory handoff-sdc-$*-shift
	$(MAKE) --no-print-directory handoff-lib-$*-slow
	$(MAKE) --no-print-directory handoff-lib-$*-typical
	$(MAKE) --no-print-directory handoff-lib-$*-fast

handoff-manifest:
	python3 $(ROOT)/flow/views/manifest.py $(VIEWS_OUT) \
	    --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
	    $(foreach level,$(VIEWS_LEVELS),--level $(level) $(VIEWS_ODB_$(level)) $(VIEWS_GDS_$(level))) \
	    --models $(VIEWS_MODELS)

# ----------------------------------------------------------------------
# Steps of a level
# ----------------------------------------------------------------------

VIEWS_SOURCE_STEPS  = $(addprefix handoff-source-,$(VIEWS_LEVELS))
VIEWS_GDS_STEPS     = $(addprefix handoff-gds-,$(VIEWS_LEVELS))
VIEWS_EXTRACT_STEPS = $(addprefix handoff-extract-,$(VIEWS_LEVELS))
VIEWS_NETLIST_STEPS = $(addprefix handoff-netlist-,$(VIEWS_LEVELS))
VIEWS_SDC_STEPS     = $(foreach level,$(VIEWS_LEVELS),$(addprefix handoff-sdc-$(level)-,$(VIEWS_MODES)))
VIEWS_LIB_STEPS     = $(foreach level,$(VIEWS_LEVELS),$(addprefix handoff-lib-$(level)-,$(VIEWS_CORNERS)))

.PHONY: $(VIEWS_SOURCE_STEPS) $(VIEWS_GDS_STEPS) $(VIEWS_EXTRACT_STEPS) $(VIEWS_NETLIST_STEPS) \
        $(VIEWS_SDC_STEPS) $(VIEWS_LIB_STEPS)

# The sources' sha1 are kept, and the manifest fails if a database was
# rewritten while its views were being written
$(VIEWS_SOURCE_STEPS): handoff-source-%:
	@for file in "$(VIEWS_ODB_$*)" "$(VIEWS_GDS_$*)" $(if $(filter link_cluster,$*),$(VIEWS_MODELS)); do \
	    if [ ! -f "$$file" ] || [ ! -s "$$file" ]; then \
	        echo "FAIL  views  $*: source '$$file' is missing or empty"; exit 1; \
	    fi; \
	done
	mkdir -p $(VIEWS_OUT)/work/$*
	sha1sum $(VIEWS_ODB_$*) $(VIEWS_GDS_$*) | tee $(VIEWS_OUT)/work/$*/source.sha1

# The top's GDS is the merged one, so the partition's cell must not be
# empty
$(VIEWS_GDS_STEPS): handoff-gds-%:
	mkdir -p $(VIEWS_OUT)/$*
	cp $(VIEWS_GDS_$*) $(VIEWS_OUT)/$*/$*.gds
	$(PYTHON_EXE) $(ROOT)/flow/views/check_gds.py $(VIEWS_OUT)/$*/$*.gds $* \
	    $(if $(filter link_cluster,$*),link_port)

$(VIEWS_EXTRACT_STEPS): handoff-extract-%:
	rm -f $(VIEWS_OUT)/$*/$*.spef $(VIEWS_OUT)/$*/$*_*.spef
	$(call views_run,$*,extract,views_extract,slow)
	test -s $(VIEWS_OUT)/$*/$*.spef
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_OUT)/$*/$*.spef $(VIEWS_OUT)/$*/$*_$$corner.spef; done
	rm $(VIEWS_OUT)/$*/$*.spef

$(VIEWS_NETLIST_STEPS): handoff-netlist-%:
	rm -f $(VIEWS_OUT)/$*/$*.v $(VIEWS_OUT)/$*/$*_pg.v $(VIEWS_OUT)/$*/$*.lef
	$(call views_run,$*,netlist,views_netlist,slow)
	test -s $(VIEWS_OUT)/$*/$*.v
	test -s $(VIEWS_OUT)/$*/$*_pg.v
	tclsh $(ROOT)/flow/views/check_lef.tcl $(VIEWS_OUT)/$*/$*.lef

# Stems are LEVEL-MODE and LEVEL-CORNER
$(VIEWS_SDC_STEPS) $(VIEWS_LIB_STEPS): views_level = $(word 1,$(subst -, ,$*))
$(VIEWS_SDC_STEPS): views_mode = $(word 2,$(subst -, ,$*))
$(VIEWS_LIB_STEPS): views_corner = $(word 2,$(subst -, ,$*))

$(VIEWS_SDC_STEPS): handoff-sdc-%:
	rm -f $(VIEWS_OUT)/$(views_level)/$(views_level).$(views_mode).sdc
	$(call views_run,$(views_level),sdc,views_sdc_$(views_mode),slow, \
	    VIEW_MODE=$(views_mode) VIEW_SDC=$(ROOT)/constraints/$(views_level).$(views_mode).sdc)
	test -s $(VIEWS_OUT)/$(views_level)/$(views_level).$(views_mode).sdc

$(VIEWS_LIB_STEPS): handoff-lib-%:
	rm -f $(VIEWS_OUT)/$(views_level)/$(views_level)_$(views_corner).lib
	$(call views_run,$(views_level),liberty,views_liberty_$(views_corner),$(views_corner), \
	    VIEW_SDC=$(ROOT)/constraints/$(views_level).func.sdc)
	test -s $(VIEWS_OUT)/$(views_level)/$(views_level)_$(views_corner).lib
	test -s $(VIEWS_OUT)/$(views_level)/$(views_level)_$(views_corner).sdc
