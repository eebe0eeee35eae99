# ======================================================================
# checks.mk    Project checks beyond the sign-off command
# ======================================================================

CHECK_DIR := build/checks

.PHONY: check-xprop check-latency check-vt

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
# SLVT share and utilization
# ----------------------------------------------------------------------

# A lowered limit shows the check failing: make check-vt VT_LIMIT=1
VT_ODB   ?= build/link_port/results/asap7/link_port/base/3_place.odb
VT_LIMIT ?= 25

check-vt:
	@mkdir -p $(CHECK_DIR)/vt
	@VT_ODB=$(VT_ODB) VT_LIMIT=$(VT_LIMIT) timeout 600 \
	    openroad -exit -no_init scripts/check_vt.tcl > $(CHECK_DIR)/vt/check_vt.log 2>&1; \
	status=$$?; \
	grep -E '^(database|cells|utilization|PASS|FAIL)' $(CHECK_DIR)/vt/check_vt.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS  check-vt' $(CHECK_DIR)/vt/check_vt.log; then \
	    grep -q '^FAIL  check-vt' $(CHECK_DIR)/vt/check_vt.log || \
	        echo "FAIL  check-vt  openroad exited with $$status, log $(CHECK_DIR)/vt/check_vt.log"; \
	    exit 1; \
	fi
