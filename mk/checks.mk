# ======================================================================
# checks.mk    Project checks beyond the sign-off command
# ======================================================================

CHECK_DIR := build/checks

.PHONY: check-xprop check-latency check-vt check-top-drop check-wires

# ----------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------

# XPROP_DAMAGE names a sed script that is applied to the copy of the RTL
# under build/checks/xprop, to show the check failing on a lost reset:
#   make check-xprop XPROP_DAMAGE=tests/cases/xprop_lost_reset.sed
XPROP_DAMAGE ?=

check-xprop:
	@XPROP_DAMAGE=$(XPROP_DAMAGE) bash scripts/check_xprop.sh

# ----------------------------------------------------------------------
# Switch-link register stages
# ----------------------------------------------------------------------

# LATENCY_DAMAGE names a sed script that is applied to a copy of the
# netlist under build/checks/latency, to show the check failing on a
# missing station:
#   make check-latency LATENCY_DAMAGE=tests/cases/latency_short_stage.sed
LATENCY_NETLIST ?= build/link_cluster/synth.v
LATENCY_DAMAGE  ?=
LATENCY_LIBERTY  = $(foreach flavour,RVT LVT SLVT,"$(FLOW_HOME)/platforms/asap7/lib/NLDM/*_$(flavour)_TT_*")

check-latency:
	@mkdir -p $(CHECK_DIR)/latency
	@netlist=$(LATENCY_NETLIST); \
	if [ ! -f "$$netlist" ]; then \
	    echo "FAIL  check-latency  $$netlist not found, run make synth-link_cluster"; exit 1; \
	fi; \
	if [ -n "$(LATENCY_DAMAGE)" ]; then \
	    damaged=$(CHECK_DIR)/latency/synth_damaged.v; \
	    sed -f $(LATENCY_DAMAGE) "$$netlist" > $$damaged || { echo "FAIL  check-latency  $(LATENCY_DAMAGE) did not apply"; exit 1; }; \
	    if cmp -s "$$netlist" $$damaged; then echo "FAIL  check-latency  $(LATENCY_DAMAGE) changed nothing"; exit 1; fi; \
	    echo "netlist damaged by $(LATENCY_DAMAGE)"; \
	    netlist=$$damaged; \
	fi; \
	python3 scripts/check_latency.py "$$netlist" --work $(CHECK_DIR)/latency --liberty $(LATENCY_LIBERTY)

# ----------------------------------------------------------------------
# SLVT share, routing layers and channels
# ----------------------------------------------------------------------

# Each level is read from its final layout. A lowered limit shows the
# check failing (make check-vt VT_LIMIT=1), and so does check-vt-cases.
VT_PORT_ODB   ?= build/link_port/final.odb
VT_TOP_ODB    ?= build/link_cluster/final.odb
VT_LIMIT      ?= 25
CHANNEL_LIMIT ?= 12

.PHONY: check-vt-link_port check-vt-link_cluster
check-vt: check-vt-link_port check-vt-link_cluster

check-vt-link_port:  VT_LEVEL_ODB = $(VT_PORT_ODB)
check-vt-link_port:  VT_LEVEL_ENV = VT_SIGNAL_LAYER=M6
check-vt-link_cluster: VT_LEVEL_ODB = $(VT_TOP_ODB)
check-vt-link_cluster: VT_LEVEL_ENV = VT_SIGNAL_LAYER=M7 VT_SUPPLY_LAYERS="M8 M9" VT_CHANNEL_LIMIT=$(CHANNEL_LIMIT)

check-vt-link_port check-vt-link_cluster: check-vt-%:
	@mkdir -p $(CHECK_DIR)/vt/$*
	@log=$(CHECK_DIR)/vt/$*/check_vt.log; \
	if [ ! -f "$(VT_LEVEL_ODB)" ]; then \
	    echo "FAIL  check-vt  $*: database $(VT_LEVEL_ODB) not found" | tee $$log; exit 1; \
	fi; \
	VT_ODB=$(VT_LEVEL_ODB) VT_LIMIT=$(VT_LIMIT) $(VT_LEVEL_ENV) timeout 1800 \
	    openroad -exit -no_init -no_splash scripts/check_vt.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(database|cells|blocks|utilization|layers|channels|PASS|FAIL)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS  check-vt' $$log; then \
	    grep -q '^FAIL  check-vt' $$log || \
	        echo "FAIL  check-vt  $*: openroad exited with $$status, log $$log"; \
	    exit 1; \
	fi

# The top's settings on the small layouts: good.odb must pass, the wide
# channel and the signal wire on M8 must fail
.PHONY: check-vt-cases
check-vt-cases:
	@mkdir -p $(CHECK_DIR)/vt/cases
	@CASE_DIR=$(CHECK_DIR)/vt/cases FLOW_HOME=$(FLOW_HOME) timeout 300 \
	    openroad -exit -no_init -no_splash tests/cases/vt_top_layout.tcl > $(CHECK_DIR)/vt/cases/layouts.log 2>&1 || \
	    { echo "FAIL  check-vt-cases  layouts not written, log $(CHECK_DIR)/vt/cases/layouts.log"; exit 1; }
	@for case in good wide_channel signal_m8; do \
	    $(MAKE) --no-print-directory check-vt-link_cluster CHECK_DIR=$(CHECK_DIR)/vt/cases/$$case \
	        VT_TOP_ODB=$(CHECK_DIR)/vt/cases/$$case.odb > /dev/null 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -h '^\(PASS\|FAIL\)  check-vt' $(CHECK_DIR)/vt/cases/$$case/vt/link_cluster/check_vt.log); \
	    echo "$$case: $$verdict"; \
	    if [ $$case = good ] && [ $$status -ne 0 ]; then echo "FAIL  check-vt-cases  good.odb failed"; exit 1; fi; \
	    if [ $$case != good ] && [ $$status -eq 0 ]; then echo "FAIL  check-vt-cases  $$case.odb passed"; exit 1; fi; \
	done; \
	echo "PASS  check-vt-cases  good.odb passed, wide_channel.odb and signal_m8.odb failed"

# ----------------------------------------------------------------------
# Static drop of the top grid
# ----------------------------------------------------------------------

# Stands in for the sign-off drop check at the top, which puts each
# partition's current on one node (see signoff/pending). The powers come
# from the last sign-off runs of both levels. The top's layout of
# link_cluster_route_3, whose M8 straps stood 50 um apart, shows the
# check failing:
#   make check-top-drop TOP_DROP_ODB=FILE.odb
TOP_DROP_ODB    ?= build/link_cluster/results/asap7/link_cluster/base/6_final.odb
TOP_DROP_LIMIT  ?= 2.0
TOP_POWER_JSON  ?= build/signoff/link_cluster/report.json
PORT_POWER_JSON ?= build/signoff/link_port/report.json

check-top-drop:
	@mkdir -p $(CHECK_DIR)/drop
	@for file in $(TOP_DROP_ODB) $(TOP_POWER_JSON) $(PORT_POWER_JSON); do \
	    if [ ! -f "$$file" ]; then echo "FAIL  top-drop  $$file not found"; exit 1; fi; \
	done; \
	total=$$(python3 scripts/report_figure.py $(TOP_POWER_JSON) power_mw) || { echo "FAIL  top-drop  no power_mw in $(TOP_POWER_JSON)"; exit 1; }; \
	port=$$(python3 scripts/report_figure.py $(PORT_POWER_JSON) power_mw) || { echo "FAIL  top-drop  no power_mw in $(PORT_POWER_JSON)"; exit 1; }; \
	echo "power: $$total mW in all, $$port mW a partition"; \
	timeout 1800 openroad -python -exit -no_splash scripts/top_drop.py $(TOP_DROP_ODB) $$total $$port $(TOP_DROP_LIMIT) \
	    > $(CHECK_DIR)/drop/top_drop.log 2>&1; \
	status=$$?; \
	grep -E '^(top_drop:|PASS|FAIL)' $(CHECK_DIR)/drop/top_drop.log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(CHECK_DIR)/drop/top_drop.log || \
	        [ $$(grep -c '^PASS  top-drop' $(CHECK_DIR)/drop/top_drop.log) -ne 2 ]; then \
	    echo "FAIL  top-drop  exit $$status, log $(CHECK_DIR)/drop/top_drop.log"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Signal nets without a wire
# ----------------------------------------------------------------------

# The partition's ECO stage makes the same check before it writes its
# database. WIRES_DAMAGE=1 destroys one net's wire in memory to show the
# check failing:
#   make check-wires WIRES_DAMAGE=1
WIRES_ODB    ?= build/link_port/final.odb
WIRES_DAMAGE ?= 0

check-wires:
	@mkdir -p $(CHECK_DIR)/wires
	@WIRES_ODB=$(WIRES_ODB) WIRES_DAMAGE=$(WIRES_DAMAGE) timeout 900 \
	    openroad -exit -no_init -no_splash scripts/check_wires.tcl > $(CHECK_DIR)/wires/check_wires.log 2>&1; \
	status=$$?; \
	grep -E '^(database|damage|nets|PASS|FAIL)|FLW-0994' $(CHECK_DIR)/wires/check_wires.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS  check-wires' $(CHECK_DIR)/wires/check_wires.log; then \
	    grep -q '^FAIL  check-wires' $(CHECK_DIR)/wires/check_wires.log || \
	        echo "FAIL  check-wires  openroad exited with $$status, log $(CHECK_DIR)/wires/check_wires.log"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------
# Study query: where a stage's new buffers were put
# ----------------------------------------------------------------------

# Lists the buffers of ROOTS_AFTER that ROOTS_BEFORE lacks, by the driver
# at the head of each one's chain (scripts/buffer_roots.tcl). The top's
# ECO on the global route by default.
ROOTS_BEFORE ?= build/link_cluster/grt.odb
ROOTS_AFTER  ?= build/link_cluster/eco.odb
.PHONY: buffer-roots
buffer-roots:
	mkdir -p $(CHECK_DIR)/roots
	ROOTS_BEFORE=$(ROOTS_BEFORE) ROOTS_NAMES=$(CHECK_DIR)/roots/names.txt ROOTS_WRITE_NAMES=1 \
	    openroad -no_init -exit $(ROOT)/scripts/buffer_roots.tcl > $(CHECK_DIR)/roots/names.log 2>&1
	ROOTS_BEFORE=$(ROOTS_BEFORE) ROOTS_AFTER=$(ROOTS_AFTER) ROOTS_NAMES=$(CHECK_DIR)/roots/names.txt \
	    openroad -no_init -exit $(ROOT)/scripts/buffer_roots.tcl | tee $(CHECK_DIR)/roots/buffer_roots.log
