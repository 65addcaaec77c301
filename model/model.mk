# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := /var/cache/hollandite/model
MODEL_NAMES := inv_messages inv_merge
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

.PHONY: model

# Run every verifier; an error, a crash, a time-out or an unreached cover fails
model: $(MODEL_VERIFIERS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  grep -E 'states, .* rules fired|cover .* (hit|not hit)|failed|Assertion|violated' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*/model:   /'; \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name PASS"; \
	  else \
	    echo "model: $$name FAIL (exit $$status), log in $(MODEL_BUILD)/$$name.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Compile the verifiers, never for the host's own CPU
$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
