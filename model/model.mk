# Protocol models

model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_NAMES := l1_mem pipeline l1_rate
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model

# Run each model, then its planted fault, which must be caught
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin) $(MODEL_NAMES:%=$(MODEL_BUILD)/%_fault.bin)
	@cd $(MODEL_BUILD) && for name in $(MODEL_NAMES); do \
	  echo "model $$name: checking"; \
	  if ! timeout $(MODEL_TIMEOUT) ./$$name.bin > $$name.log 2>&1 || ! grep -q 'No error found' $$name.log; then \
	    sed -n '/error trace for/,/^$$/p' $$name.log; \
	    echo "model $$name: FAIL (see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  grep -A2 'State Space Explored' $$name.log | tail -1; \
	  echo "model $$name: pass"; \
	  echo "model $$name with planted fault: checking"; \
	  timeout $(MODEL_TIMEOUT) ./$${name}_fault.bin > $${name}_fault.log 2>&1; \
	  if ! grep -q 'error(s) found' $${name}_fault.log || grep -q 'No error found' $${name}_fault.log; then \
	    echo "model $$name: FAIL, planted fault not caught"; exit 1; \
	  fi; \
	  sed -n '/error trace for/{n;n;p;}' $${name}_fault.log; \
	  echo "model $$name with planted fault: caught"; \
	done

# Plant fault 1 in a copy of the model
$(MODEL_BUILD)/%_fault.m: model/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: 1;/' $< > $@
	grep -q '^  FAULT: 1;' $@

$(MODEL_BUILD)/%.m: model/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.m) $(MODEL_NAMES:%=$(MODEL_BUILD)/%_fault.m) \
  $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%_fault.c)

.DEFAULT_GOAL := $(model_default_goal)
