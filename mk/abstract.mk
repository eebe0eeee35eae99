# ======================================================================
# abstract.mk    Partition abstract against the reserved M6 tracks
# ======================================================================

.PHONY: check-abstract check-abstract-guard m6-over-partitions

# ----------------------------------------------------------------------
# Reserved M6 tracks in the partition's LEF
# ----------------------------------------------------------------------

# The LEF is checked against the database its views were written from
# (views/source.txt). Another LEF shows the check failing, for example
# the whole M6 cover that check-abstract-guard writes:
#   make check-abstract ABSTRACT_LEF=build/checks/guards/abstract_bloated.lef
ABSTRACT_VIEWS   ?= build/link_port/views
ABSTRACT_LEF     ?= $(ABSTRACT_VIEWS)/link_port.lef
ABSTRACT_ODB     ?= build/link_port/results/asap7/link_port/base/$(shell cat $(ABSTRACT_VIEWS)/source.txt 2>/dev/null).odb
ABSTRACT_PHASE    = $(shell sed -n 's/^export M6_RESERVED_PHASE *= *//p' flow/link_port/config.mk)
ABSTRACT_LOG     ?= $(CHECK_DIR)/abstract/check_abstract.log

check-abstract:
	@mkdir -p $(dir $(ABSTRACT_LOG))
	@ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_ODB=$(ABSTRACT_ODB) M6_RESERVED_PHASE=$(ABSTRACT_PHASE) timeout 1800 \
	    openroad -exit -no_init -no_splash scripts/check_abstract.tcl > $(ABSTRACT_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(database|abstract|pass|FAIL|PASS|      bare)' $(ABSTRACT_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS  check-abstract' $(ABSTRACT_LOG); then \
	    grep -q '^FAIL  check-abstract' $(ABSTRACT_LOG) || \
	        echo "FAIL  check-abstract  openroad exited with $$status, log $(ABSTRACT_LOG)"; \
	    exit 1; \
	fi

# Passes only when check-abstract refuses a missing LEF and the whole M6
# cover of the same database (tests/cases/abstract_bloated.tcl)
ABSTRACT_GUARD_DIR  = $(CHECK_DIR)/guards
ABSTRACT_BLOATED    = $(ABSTRACT_GUARD_DIR)/abstract_bloated.lef

check-abstract-guard:
	@mkdir -p $(ABSTRACT_GUARD_DIR)
	@rm -f $(ABSTRACT_BLOATED)
	@ABSTRACT_ODB=$(ABSTRACT_ODB) BLOATED_LEF=$(ABSTRACT_BLOATED) timeout 300 \
	    openroad -exit -no_init -no_splash tests/cases/abstract_bloated.tcl > $(ABSTRACT_GUARD_DIR)/abstract_bloated.log 2>&1; \
	if [ ! -s $(ABSTRACT_BLOATED) ]; then \
	    echo "FAIL  abstract-guard  no bloated LEF from $(ABSTRACT_ODB)"; exit 1; \
	fi
	@$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(ABSTRACT_GUARD_DIR)/missing.lef \
	    ABSTRACT_LOG=$(ABSTRACT_GUARD_DIR)/abstract_missing.log > /dev/null 2>&1; \
	missing=$$?; \
	$(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=$(ABSTRACT_BLOATED) \
	    ABSTRACT_LOG=$(ABSTRACT_GUARD_DIR)/abstract_bloated_check.log; \
	bloated=$$?; \
	if [ $$missing -ne 0 ] && grep -q 'missing.lef not found' $(ABSTRACT_GUARD_DIR)/abstract_missing.log && \
	        [ $$bloated -ne 0 ] && grep -q '^FAIL  reserved tracks open' $(ABSTRACT_GUARD_DIR)/abstract_bloated_check.log; then \
	    echo "PASS  abstract-guard  check-abstract refused the missing LEF and the whole M6 cover"; \
	else \
	    echo "FAIL  abstract-guard  missing LEF exit $$missing, whole cover exit $$bloated"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Study query: M6 over the partitions at the top
# ----------------------------------------------------------------------

# Guides and routed wires of top nets on M6 inside each partition, on
# the global route by default:
#   make m6-over-partitions M6_TOP_ODB=build/link_cluster/results/asap7/link_cluster/base/5_route.odb
M6_TOP_ODB ?= build/link_cluster/results/asap7/link_cluster/base/5_1_grt.odb

m6-over-partitions:
	@mkdir -p $(CHECK_DIR)/abstract
	@M6_TOP_ODB=$(M6_TOP_ODB) timeout 1800 openroad -exit -no_init -no_splash scripts/m6_over_partitions.tcl \
	    2>&1 | tee $(CHECK_DIR)/abstract/m6_over_partitions.log | grep -v '^\[INFO ODB'; \
	exit $${PIPESTATUS[0]}
