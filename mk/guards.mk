# ======================================================================
# guards.mk    Flow guards shown failing on bad inputs
# ======================================================================

GUARD_DIR := $(CHECK_DIR)/guards

.PHONY: check-net-names-guard

# ----------------------------------------------------------------------
# Nets named as an instance
# ----------------------------------------------------------------------

# Passes only when net_names.tcl renames the control block and then stops
# on FLW-1151, because the bad block's new net name is an instance's.
NET_NAMES_CASE := tests/cases/net_names_taken_suffix.tcl
NET_NAMES_LOG  := $(GUARD_DIR)/net_names.log

check-net-names-guard:
	@mkdir -p $(GUARD_DIR)
	@timeout 60 openroad -exit -no_init -no_splash $(NET_NAMES_CASE) > $(NET_NAMES_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(control|FAIL)|FLW-115[0-2]' $(NET_NAMES_LOG); \
	if [ $$status -ne 0 ] && grep -q '^control: ' $(NET_NAMES_LOG) && ! grep -q '^FAIL' $(NET_NAMES_LOG) && \
	        grep -qx '\[ERROR FLW-1151\] 1 nets still share a name with an instance' $(NET_NAMES_LOG); then \
	    echo "PASS  net-names-guard  FLW-1151 stopped the stage on the bad block"; \
	else \
	    echo "FAIL  net-names-guard  exit $$status without FLW-1151 on the bad block, log $(NET_NAMES_LOG)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Router's own count of violations
# ----------------------------------------------------------------------

# Passes only when router_count.tcl passes an empty report, stops on
# FLW-1189 for the three markers of router_report_bad.rpt and on FLW-1190
# for a missing report.
ROUTER_COUNT_CASE := tests/cases/router_count_bad.tcl
ROUTER_COUNT_LOG  := $(GUARD_DIR)/router_count.log

.PHONY: check-router-count-guard
check-router-count-guard:
	@mkdir -p $(GUARD_DIR)
	@GUARD_DIR=$(GUARD_DIR) timeout 60 openroad -exit -no_init -no_splash $(ROUTER_COUNT_CASE) > $(ROUTER_COUNT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(control|bad report|missing report|FAIL)' $(ROUTER_COUNT_LOG); \
	if [ $$status -eq 0 ] && grep -q '^control: the empty report passed' $(ROUTER_COUNT_LOG) && \
	        ! grep -q '^FAIL' $(ROUTER_COUNT_LOG) && \
	        grep -q '^bad report: FLW-1189' $(ROUTER_COUNT_LOG) && \
	        grep -q 'ERROR FLW-1189\] bad report: the detailed route ended with 3 violations' $(ROUTER_COUNT_LOG) && \
	        grep -q '^missing report: FLW-1190' $(ROUTER_COUNT_LOG); then \
	    echo "PASS  router-count-guard  FLW-1189 on three markers, FLW-1190 on a missing report"; \
	else \
	    echo "FAIL  router-count-guard  exit $$status, log $(ROUTER_COUNT_LOG)"; exit 1; \
	fi
