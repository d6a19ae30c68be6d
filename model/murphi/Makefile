RUMUR ?= rumur
CC ?= cc
BUILD ?= ../../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

MODELS := cbt_update cbt_pipeline

# Each listed rule is switched off in turn, and the checker must then report an
# error, so we know that the properties can fail.
cbt_update_RULES := AGE_DELETE_CHECKS_AGE AGE_WRITE_DROPPED SLOT_FREED_ON_ACK ROOM_CHECKED_AT_START REMOVAL_OWES_RETRY
cbt_pipeline_RULES := SLOT_FREED_ON_ACK AGE_WRITE_DROPPED

.PHONY: model checks faults clean $(MODELS) $(MODELS:%=%-faults)

model: checks faults

checks: $(MODELS)

faults: $(MODELS:%=%-faults)

$(BUILD):
	mkdir -p $@

# CHECKERS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing status line is a failure.
$(MODELS): %: $(BUILD)/%.checker
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "states, .* rules fired" $(BUILD)/$@.log

# FAULT RUNS
$(MODELS:%=%-faults): %-faults: %.m | $(BUILD)
	set -e; for rule in $($*_RULES); do \
	  base=$(BUILD)/$*-no-$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $< > $$base.m; \
	  ! cmp -s $< $$base.m; \
	  $(RUMUR) --threads $(THREADS) --output $$base.c $$base.m; \
	  $(CC) -O2 -mcx16 -o $$base.checker $$base.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$base.checker > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace for the error" $$base.log; then \
	    echo "$* without $$rule: no error reported (status $$status)"; exit 1; \
	  fi; \
	  echo "$* without $$rule: $$(grep -A2 'error trace for the error' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
