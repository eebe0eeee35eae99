# ======================================================================
# busplan.mk    Bus plan of link_cluster from its layout
# ======================================================================

BUS_PLAN_DB     ?= $(ROOT)/build/link_cluster/results/asap7/link_cluster/base/6_final.odb
BUS_PLAN_DIR    := build/busplan
BUS_PLAN_RUN     = openroad -python -exit -no_splash scripts/bus_plan.py

# BUS_PLAN_DAMAGE names an OpenROAD Python script, called with the
# database and a copy to write, that spoils the copy under build/busplan.
# The plan of the copy goes to build/busplan, never to doc/:
#   make bus-plan BUS_PLAN_DB=FILE.odb BUS_PLAN_DAMAGE=SCRIPT.py
BUS_PLAN_DAMAGE ?=

.PHONY: bus-plan

# The document is written under build/busplan first and copied to doc/
# only when every check holds, so that doc/ never keeps a failing plan.
# A damaged copy never reaches doc/, even when its plan passes.
bus-plan:
	@mkdir -p $(BUS_PLAN_DIR)
	@if [ ! -f "$(BUS_PLAN_DB)" ]; then \
	    echo "FAIL  bus-plan  $(BUS_PLAN_DB) not found"; exit 1; \
	fi
ifneq ($(BUS_PLAN_DAMAGE),)
	@openroad -python -exit -no_splash $(BUS_PLAN_DAMAGE) $(BUS_PLAN_DB) $(BUS_PLAN_DIR)/damaged.odb \
	    > $(BUS_PLAN_DIR)/damage.log 2>&1 || { echo "FAIL  bus-plan  damage script failed"; exit 1; }; \
	$(BUS_PLAN_RUN) $(BUS_PLAN_DIR)/damaged.odb $(BUS_PLAN_DIR)/bus_plan_damaged.rst \
	    > $(BUS_PLAN_DIR)/bus_plan_damaged.log 2>&1; \
	status=$$?; \
	grep "^bus_plan:" $(BUS_PLAN_DIR)/bus_plan_damaged.log; \
	echo "bus-plan on the damaged copy exited with $$status"; \
	exit $$status
else
	@$(BUS_PLAN_RUN) $(BUS_PLAN_DB) $(BUS_PLAN_DIR)/bus_plan.rst > $(BUS_PLAN_DIR)/bus_plan.log 2>&1; \
	status=$$?; \
	grep "^bus_plan:" $(BUS_PLAN_DIR)/bus_plan.log; \
	if [ $$status -ne 0 ]; then \
	    echo "FAIL  bus-plan  exit $$status, log $(BUS_PLAN_DIR)/bus_plan.log"; exit 1; \
	fi
	cp $(BUS_PLAN_DIR)/bus_plan.rst doc/bus_plan.rst
endif
