# Random draws in both simulators

draws_default_goal := $(.DEFAULT_GOAL)

DRAWS_BUILD := $(TB_BUILD)/draws
DRAWS_BAD_BUILD := $(TB_BUILD)/draws_bad
DRAWS_RUN ?= +test=random +seed=1
DRAWS_BAD_RUN ?= +test=random +seed=2
DRAWS_LIMIT ?= 200000
DRAWS_ARGS = $(TB_PERIOD_ARGS) +draw_limit=$(DRAWS_LIMIT)

# Count and print every draw of the reference model's generator, and end
# the run after draw_limit draws
DRAWS_MODEL_EDIT := \
  -e 's/^    bit \[63:0\] state;$$/&\n    int unsigned draw_calls;\n    int unsigned draw_limit;/' \
  -e 's/^    function new(int unsigned seed);$$/&\n      if (!$$value$$plusargs("draw_limit=%d", draw_limit))\n        draw_limit = $(DRAWS_LIMIT);/' \
  -e 's/^    function bit \[63:0\] next();$$/&\n      draw_calls++;\n      if (draw_calls > draw_limit)\n        $$finish;\n      else\n        $$display("RNG %0d %0.3f", draw_calls, $$realtime);/'

$(DRAWS_BUILD)/mpt_ref_model.sv: tb/mpt_ref_model.sv tb/draws.mk
	@mkdir -p $(@D)
	sed $(DRAWS_MODEL_EDIT) $< > $@
	@test "$$(grep -c 'draw_calls\|draw_limit' $@)" -eq 7 || { echo "FAIL: the draw counter did not go into $@"; exit 1; }

# Advance the counted generator by DRAWS_SKIP draws when it is made, as the
# four-state simulator's falling clk edge at time zero does
DRAWS_SKIP ?= 9

$(DRAWS_BUILD)/skip/mpt_ref_model.sv: $(DRAWS_BUILD)/mpt_ref_model.sv tb/draws.mk
	@mkdir -p $(@D)
	sed '0,/^    endfunction$$/s//      repeat ($(DRAWS_SKIP)) void'"'"'(next());\n&/' $< > $@
	@test "$$(grep -c '^      repeat ($(DRAWS_SKIP)) void' $@)" -eq 1 || { echo "FAIL: the skipped draws did not go into $@"; exit 1; }

# Give clk its 0 where it is declared, so that no process sees a falling
# edge at time zero
$(DRAWS_BUILD)/fixed/haiphong_mpt_tb.sv: tb/haiphong_mpt_tb.sv tb/draws.mk
	@mkdir -p $(@D)
	sed 's/^  logic clk;$$/  logic clk = 1'"'"'b0;/' $< > $@
	@test "$$(grep -c "^  logic clk = 1'b0;$$" $@)" -eq 1 || { echo "FAIL: the clk declaration was not found in $<"; exit 1; }

# Build the bench with a list of sources in one folder
# (1: folder, 2: sources)
define draws_bench
$(1)/files.f: $(2) tb/draws.mk $(DESIGN)
	@mkdir -p $(1)
	printf '%s\n' $(2) > $$@

$(1)/verilator/V$(TB_TOP): $(1)/files.f
	@echo "Building the bench in Verilator in $(1)"
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	  --top-module $(TB_TOP) -Mdir $(1)/verilator -f $(1)/files.f \
	  > $(1)/verilator_build.log 2>&1 || { tail -40 $(1)/verilator_build.log; exit 1; }
endef

DRAWS_SOURCES := $(patsubst tb/mpt_ref_model.sv,$(DRAWS_BUILD)/mpt_ref_model.sv,$(TB_SOURCES))
DRAWS_SKIP_SOURCES := $(patsubst tb/mpt_ref_model.sv,$(DRAWS_BUILD)/skip/mpt_ref_model.sv,$(TB_SOURCES))
DRAWS_FIXED_SOURCES := $(patsubst tb/haiphong_mpt_tb.sv,$(DRAWS_BUILD)/fixed/haiphong_mpt_tb.sv,$(DRAWS_SOURCES))

$(eval $(call draws_bench,$(DRAWS_BUILD),$(DRAWS_SOURCES)))
$(eval $(call draws_bench,$(DRAWS_BUILD)/skip,$(DRAWS_SKIP_SOURCES)))
$(eval $(call draws_bench,$(DRAWS_BUILD)/fixed,$(DRAWS_FIXED_SOURCES)))

# Run the bench once in each simulator (1: folder of files.f, 2: log folder,
# 3: plusargs)
define draws_run_verilator
	@mkdir -p $(2)
	@echo "Running $(3) in Verilator"
	@start=$$(date +%s.%N); \
	$(1)/verilator/V$(TB_TOP) $(3) $(DRAWS_ARGS) > $(2)/verilator.log 2>&1 || { tail -20 $(2)/verilator.log; exit 1; }; \
	printf 'verilator done in %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

define draws_run_simulator
	@[ -n "$(SIM_RUN)" ] || { echo "SIM_RUN is not set; tools/tools.mk defines it"; exit 1; }
	@mkdir -p $(2)
	@echo "Running $(3) in the four-state simulator"
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(SIM_OPTIONS) $(TB_DEFINES) -f $(1)/files.f --top $(TB_TOP) $(3) $(DRAWS_ARGS) \
	  > $(2)/simulator.log 2>&1 < /dev/null || { tail -20 $(2)/simulator.log; exit 1; }; \
	printf 'simulator done in %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

DRAWS_TRACE = python3 scripts/draw_trace.py --limit $(DRAWS_LIMIT)

.PHONY: trace-draws trace-draws-bad trace-draws-fixed

# Count the extra draws at time zero, then show that Verilator with the
# generator advanced by that many draws repeats the four-state run draw for
# draw
trace-draws: $(DRAWS_BUILD)/verilator/V$(TB_TOP) $(DRAWS_BUILD)/skip/verilator/V$(TB_TOP)
	$(call draws_run_verilator,$(DRAWS_BUILD),$(DRAWS_BUILD),$(DRAWS_RUN))
	$(call draws_run_simulator,$(DRAWS_BUILD),$(DRAWS_BUILD),$(DRAWS_RUN))
	$(DRAWS_TRACE) --simulator $(DRAWS_BUILD)/simulator.log --verilator $(DRAWS_BUILD)/verilator.log \
	  --expect-offset $(DRAWS_SKIP) --count-only
	$(call draws_run_verilator,$(DRAWS_BUILD)/skip,$(DRAWS_BUILD)/skip,$(DRAWS_RUN))
	$(DRAWS_TRACE) --simulator $(DRAWS_BUILD)/simulator.log --verilator $(DRAWS_BUILD)/skip/verilator.log \
	  --expect-offset 0

# Compare the advanced Verilator run with the four-state simulator's under
# another seed
trace-draws-bad: $(DRAWS_BUILD)/skip/verilator/V$(TB_TOP)
	$(call draws_run_verilator,$(DRAWS_BUILD)/skip,$(DRAWS_BAD_BUILD),$(DRAWS_RUN))
	$(call draws_run_simulator,$(DRAWS_BUILD),$(DRAWS_BAD_BUILD),$(DRAWS_BAD_RUN))
	@$(DRAWS_TRACE) --simulator $(DRAWS_BAD_BUILD)/simulator.log --verilator $(DRAWS_BAD_BUILD)/verilator.log \
	  --expect-offset 0 2>&1 | tee $(DRAWS_BAD_BUILD)/check.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL: the draw check passed runs of two seeds"; exit 1; fi; \
	if ! grep -q '^FAIL: draw times differ' $(DRAWS_BAD_BUILD)/check.log; then \
	  echo "FAIL: the draw check failed, but not on the draw times"; exit 1; fi; \
	echo "PASS: the draw check rejected runs of two seeds"

# Run the bench with clk at 0 from its declaration, outside CI
trace-draws-fixed: $(DRAWS_BUILD)/fixed/verilator/V$(TB_TOP)
	$(call draws_run_verilator,$(DRAWS_BUILD)/fixed,$(DRAWS_BUILD)/fixed,$(DRAWS_RUN))
	$(call draws_run_simulator,$(DRAWS_BUILD)/fixed,$(DRAWS_BUILD)/fixed,$(DRAWS_RUN))
	$(DRAWS_TRACE) --simulator $(DRAWS_BUILD)/fixed/simulator.log --verilator $(DRAWS_BUILD)/fixed/verilator.log

.DEFAULT_GOAL := $(draws_default_goal)
