# ======================================================================
# bench.mk    Testbench build, runs and model vectors
# ======================================================================

BENCH_DIR    := build/bench
BENCH_BINARY := $(BENCH_DIR)/obj/link_cluster_tb
BENCH_PERIOD := 0.941
BENCH_TESTS  := workload one_lane paced crc_error replay_errors \
                link_reset ring_reset switch_reset latency registers \
                holds startup

BENCH_RTL    := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard macros/*.v)) tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_TB     := tb/bench_pkg.sv tb/switch_model.sv tb/line_channel.sv tb/ring_master.sv tb/link_cluster_tb.sv
BENCH_CASES  := tests/cases/flit_vectors.hex tests/cases/model_figures.hex

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module link_cluster_tb -Mdir $(BENCH_DIR)/obj -o link_cluster_tb \
	    $(BENCH_TB) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench-build
bench-build: $(BENCH_BINARY)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Each run leaves its log; a run passes only when its last line is BENCH PASS
.PHONY: bench
bench: $(BENCH_BINARY) $(BENCH_CASES)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
	    if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -1)" != "BENCH PASS" ] || \
	       grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	        failed=1; verdict="BENCH FAIL"; \
	    fi; \
	    printf '%-14s %-10s %6.2f s  %s\n' $$test "$${verdict#BENCH }" $$seconds \
	        "$$(grep -m1 -E '^MISMATCH' $(BENCH_DIR)/$$test.log)"; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log | sort -u; \
	exit $$failed

.PHONY: bench-one
bench-one: $(BENCH_BINARY) $(BENCH_CASES)
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'

# ----------------------------------------------------------------------
# Model vectors
# ----------------------------------------------------------------------

.PHONY: model-vectors
model-vectors:
	python3 model/link_model.py test
	python3 model/link_model.py vectors > tests/cases/flit_vectors.hex
	python3 model/link_model.py figures > tests/cases/model_figures.hex
