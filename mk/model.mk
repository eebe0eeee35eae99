# ======================================================================
# model.mk    Murphi models of the link protocol
# ======================================================================

MODEL_DIR        := $(ROOT)/build/model
MODEL_NAMES      := link_message receive_pipeline
MODEL_THREADS    := 2
MODEL_CFLAGS     := -O2 -mcx16
MODEL_TIME_LIMIT := 300

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found"; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

# Verifier sources and binaries
$(MODEL_DIR)/%.c: model/%.m | model-tools $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Runs
# Every model runs even when an earlier one fails. A run passes only when the
# verifier exits cleanly, reports no error and prints its state count.
model: model-tools $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ -n "$$states" ] && grep -q 'No error found' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	    status=1; \
	  fi; \
	  if [ $$code -eq 124 ]; then \
	    states="$$states (timed out after $(MODEL_TIME_LIMIT) s)"; \
	  fi; \
	  printf '%-18s %s  states %s  time %s s  log %s\n' $$name $$verdict "$${states:-unknown}" $$seconds $$log; \
	  if [ $$verdict = FAIL ]; then \
	    { sed -n '/error trace for the error/{n;n;p;q;}' $$log; grep -m 1 -E 'deadlock|liveness property' $$log; } | head -n 1 | sed 's/^[[:space:]]*/    /'; \
	  fi; \
	done; \
	exit $$status
