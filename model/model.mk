# murphi models of the context table, run by hand: make model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_NAMES := icm_messages icm_pipeline
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model
model: $(MODEL_BINARIES)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	done

$(MODEL_BINARIES): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --colour off --output $@ $<

# build may be a symlink whose target does not exist yet
$(MODEL_BUILD):
	mkdir -p "$$(readlink -m $@)"
