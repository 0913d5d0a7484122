# Murphi models of range moves, run by hand with make model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODEL_NAMES := move_protocol range_pipeline

# Each verifier runs to its end even when the other fails, and a run past the timeout counts as a failure.
.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  rumur --quiet --deadlock-detection off --threads $(MODEL_THREADS) \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    result=passed; \
	  else \
	    result=FAILED; \
	    status=1; \
	  fi; \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules' $(MODEL_BUILD)/$$name.log | tail -n 1); \
	  echo "model $$name: $$result, $${states:-no state count}, $$(( $$(date +%s) - start )) s"; \
	  if [ $$result = FAILED ]; then \
	    grep -A 2 'error trace for' $(MODEL_BUILD)/$$name.log | sed -n 3p; \
	    grep 'not hit' $(MODEL_BUILD)/$$name.log || true; \
	    echo "  trace in $(MODEL_BUILD)/$$name.log"; \
	  fi; \
	done; \
	exit $$status
