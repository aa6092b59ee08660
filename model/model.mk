# ============================================================================
# model.mk  Murphi model checks of the job and fill protocols
# ============================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         := rumur
MODEL_CC      := gcc -std=c11 -O2 -mcx16

# Each rule of the fill pipeline that the model holds, and the one of the job
# lifecycle. Removing any of them must make its model fail.
FILL_RULES := CLEAR_QUEUE CLEAR_ASSEMBLY CLEAR_ARRIVING UNUSABLE_IN_CLAIM \
              FILLING_NO_RESULT RESERVE_RING FREE_ARRIVED_ONLY STOPPED_FREES

.PHONY: model model-rules

model: $(MODEL_BUILD)/job_lifecycle.log $(MODEL_BUILD)/fill_pipeline.log

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/job_lifecycle.c: $(MODEL_SOURCE)/job_lifecycle.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/fill_pipeline.c: $(MODEL_SOURCE)/fill_pipeline.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A time-out or any error fails the target and removes the log
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	grep -E "states, .* rules fired" $@.run
	mv $@.run $@

# ----------------------------------------------------------------------------
# Rule checks: each model with one rule removed must find an error
# ----------------------------------------------------------------------------

model-rules:
	mkdir -p $(MODEL_BUILD)/rules
	set -e; \
	for rule in $(FILL_RULES); do \
	  sed -e "s/^  $$rule\( *\): true;/  $$rule\1: false;/" \
	      -e "s/^  POSITIONS   : 2 \* RING;/  POSITIONS   : 4 * RING;/" \
	      $(MODEL_SOURCE)/fill_pipeline.m > $(MODEL_BUILD)/rules/$$rule.m; \
	  grep -q "^  $$rule *: false;" $(MODEL_BUILD)/rules/$$rule.m; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering \
	    --counterexample-trace off --output $(MODEL_BUILD)/rules/$$rule.c \
	    $(MODEL_BUILD)/rules/$$rule.m > /dev/null; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/rules/$$rule $(MODEL_BUILD)/rules/$$rule.c -lpthread; \
	  if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/rules/$$rule > $(MODEL_BUILD)/rules/$$rule.log 2>&1; then \
	    echo "$$rule: no error found without the rule"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $(MODEL_BUILD)/rules/$$rule.log; \
	  echo "$$rule: $$(grep -m1 -E 'Assertion failed|invariant|deadlock' $(MODEL_BUILD)/rules/$$rule.log)"; \
	done
	set -e; \
	sed -e "s/^  STRAY_AT_ALLOCATION : false;/  STRAY_AT_ALLOCATION : true;/" \
	    $(MODEL_SOURCE)/job_lifecycle.m > $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.m; \
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --counterexample-trace off --output $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.c \
	  $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.m > /dev/null; \
	$(MODEL_CC) -o $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION \
	  $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.c -lpthread; \
	if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION \
	     > $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.log 2>&1; then \
	  echo "STRAY_AT_ALLOCATION: no error found"; exit 1; \
	fi; \
	grep -q "error(s) found" $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.log; \
	echo "STRAY_AT_ALLOCATION: $$(grep -m1 'Assertion failed' $(MODEL_BUILD)/rules/STRAY_AT_ALLOCATION.log)"
