# Testbench runs

# Keep the including Makefile's default goal
tb_default_goal := $(.DEFAULT_GOAL)

SIM_RUN ?=
SIM_OPTIONS ?=
VERILATOR ?= verilator

TB_TOP := haiphong_mpt_tb
TB_BUILD := $(BUILD)/tb
TB_RUNS := tests/cases/bench_runs.txt
TB_PERIOD_NS := $(CORE_PERIOD_NS)
TB_PERIOD_ARGS := +period_ns=$(TB_PERIOD_NS)$(if $(BENCH_REGISTER_PERIOD), +reg_period_ns=$(REGISTER_PERIOD_NS))
TB_PERIOD_OPTIONS := --period-ns $(TB_PERIOD_NS)$(if $(BENCH_REGISTER_PERIOD), --reg-period-ns $(REGISTER_PERIOD_NS))
TB_RTL := $(DESIGN_RTL)
TB_DEFINES := $(DESIGN_DEFINES:%=-D%)
TB_SOURCES := tb/fakeram_256x128.sv tb/icg_model.sv $(TB_RTL) tb/mpt_ref_model.sv tb/haiphong_mpt_tb.sv
TB_VERILATOR_DIR := $(TB_BUILD)/verilator
TB_VERILATOR_BIN := $(TB_VERILATOR_DIR)/V$(TB_TOP)

.PHONY: sim sim-verilator sim-simulator

sim: sim-verilator sim-simulator

$(TB_BUILD)/files.f: $(TB_SOURCES) tb/tb.mk $(DESIGN)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_SOURCES) > $@

$(TB_VERILATOR_BIN): $(TB_BUILD)/files.f
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	  --top-module $(TB_TOP) -Mdir $(TB_VERILATOR_DIR) -f $(TB_BUILD)/files.f \
	  > $(TB_BUILD)/verilator_build.log 2>&1 || { tail -40 $(TB_BUILD)/verilator_build.log; exit 1; }

# Run each line of the run list; a run passes when its last line is BENCH PASS
sim-verilator: $(TB_VERILATOR_BIN)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; index=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; index=$$((index + 1)); \
	  log=$(TB_BUILD)/logs/verilator_$$index.log; \
	  start=$$(date +%s.%N); \
	  $(TB_VERILATOR_BIN) $$args $(TB_PERIOD_ARGS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'verilator %-4s %6.2f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$args"; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  [ $$verdict = FAIL ] && grep -m 5 'BENCH FAIL' $$log | sed 's/^/    /'; \
	done < $(TB_RUNS); \
	echo "verilator: $$failed of $$index runs failed"; [ $$failed -eq 0 ]

sim-simulator: $(TB_BUILD)/files.f
	@[ -n "$(SIM_RUN)" ] || { echo "SIM_RUN is not set; tools/tools.mk defines it"; exit 1; }
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; index=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; index=$$((index + 1)); \
	  log=$(TB_BUILD)/logs/simulator_$$index.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_RUN) $(SIM_OPTIONS) $(TB_DEFINES) -f $(TB_BUILD)/files.f --top $(TB_TOP) $$args $(TB_PERIOD_ARGS) > $$log 2>&1 < /dev/null; \
	  end=$$(date +%s.%N); \
	  if grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'simulator %-4s %6.2f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$args"; \
	  [ $$verdict = FAIL ] && grep -m 5 'BENCH FAIL' $$log | sed 's/^/    /'; \
	done < $(TB_RUNS); \
	echo "simulator: $$failed of $$index runs failed"; [ $$failed -eq 0 ]

# Register-port windows of the interface document by a directed bench, with
# the design's synchronizers and with a model whose first flop may resolve an
# edge late
WINDOWS_INTERVAL ?= 3:4
WINDOWS_ARGS = --verilator "$(VERILATOR)" $(TB_DEFINES:-D%=--define %) $(TB_PERIOD_OPTIONS) --interval $(WINDOWS_INTERVAL)

.PHONY: sim-windows sim-windows-bad

sim-windows:
	python3 scripts/windows.py $(WINDOWS_ARGS) --rtl $(TB_RTL) --out $(TB_BUILD)/windows

# Show that the window check fails with a synchronizer one stage longer
sim-windows-bad:
	@mkdir -p $(TB_BUILD)/windows_bad
	@python3 scripts/windows.py $(WINDOWS_ARGS) --late-sync "" --seeds 1 --trials 400 \
	  --rtl $(patsubst rtl/mpt_sync.sv,tests/cases/windows/mpt_sync_three.sv,$(TB_RTL)) \
	  --out $(TB_BUILD)/windows_bad 2>&1 | tee $(TB_BUILD)/windows_bad/check.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL: the window check passed a bad input"; exit 1; fi; \
	if ! grep -q "outside" $(TB_BUILD)/windows_bad/check.log; then echo "FAIL: the window check failed, but not on a window"; exit 1; fi; \
	echo "PASS: the window check rejected the bad input"

# Power-up with the register block's flops set before its own reset acts,
# by a directed bench that writes two of them by name. The main bench runs on
# netlists too and never reaches inside the design.
POWERUP_SOURCES = tb/fakeram_256x128.sv tb/icg_model.sv $(1) tb/powerup_tb.sv
POWERUP_BAD_RTL := $(patsubst %/mpt_core_status.sv,tests/cases/powerup/mpt_core_status_unguarded.sv,$(TB_RTL))
POWERUP_STATES ?= given zero random:1 random:2 random:3 random:4 random:5 random:6

# Build the bench from the RTL in $(2) into folder $(1), then run each state
# of $(3) there; a state is given (two flops set over zeros), zero, or
# random:SEED
define powerup_run
@mkdir -p $(1)
@printf '%s\n' $(call POWERUP_SOURCES,$(2)) > $(1)/files.f
@echo "Building the power-up bench in $(1)"
@$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  $(TB_DEFINES) --top-module powerup_tb -Mdir $(1)/obj -f $(1)/files.f \
  > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
@failed=0; count=0; \
for state in $(3); do \
  count=$$((count + 1)); \
  case $$state in \
    random:*) args="+state=random +verilator+rand+reset+2 +verilator+seed+$${state#random:}" ;; \
    *) args="+state=$$state +verilator+rand+reset+0" ;; \
  esac; \
  log=$(1)/$${state/:/_}.log; \
  start=$$(date +%s.%N); \
  timeout 60 $(1)/obj/Vpowerup_tb $$args $(TB_PERIOD_ARGS) > $$log 2>&1; status=$$?; \
  end=$$(date +%s.%N); \
  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  printf 'power-up %-4s %6.2f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$state"; \
  grep -h '^readies high\|^CONFIG\|^BIST_STATUS' $$log | sed 's/^/    /'; \
  [ $$verdict = FAIL ] && grep -m 3 'BENCH FAIL' $$log | sed 's/^/    /'; \
done; \
echo "power-up: $$failed of $$count runs failed"; [ $$failed -eq 0 ]
endef

.PHONY: sim-powerup sim-powerup-bad

sim-powerup: $(if $(ECO_DIR),eco-rtl,$(TB_RTL))
	$(call powerup_run,$(TB_BUILD)/powerup,$(TB_RTL),$(POWERUP_STATES))

# Show that the power-up check fails on the core-side status module from
# before the command was held off through the table clear
sim-powerup-bad: $(if $(ECO_DIR),eco-rtl,$(TB_RTL))
	@mkdir -p $(TB_BUILD)/powerup_bad
	@$(MAKE) --no-print-directory powerup-bad-run 2>&1 | tee $(TB_BUILD)/powerup_bad/check.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL: the power-up check passed a bad input"; exit 1; fi; \
	if ! grep -q "readies are still low" $(TB_BUILD)/powerup_bad/check.log; then \
	  echo "FAIL: the power-up check failed, but not on the readies"; exit 1; fi; \
	echo "PASS: the power-up check rejected the bad input"

.PHONY: powerup-bad-run
powerup-bad-run:
	$(call powerup_run,$(TB_BUILD)/powerup_bad,$(POWERUP_BAD_RTL),given)

# The power-up bench and its bad input join the own checks
own-checks: sim-powerup sim-powerup-bad

# Whole bench at each write-cache depth of the accepted range, outside CI
# (DEPTHS="4 5" for the depths below it)
DEPTHS ?= 6 7 8 9 10 11 12
TB_DEPTH_PERIODS := BENCH_PERIOD_NS=$(TB_PERIOD_NS)$(if $(BENCH_REGISTER_PERIOD), BENCH_REG_PERIOD_NS=$(REGISTER_PERIOD_NS))

sim-depths:
	$(TB_DEPTH_PERIODS) bash scripts/depth_bench.sh build/depths $(DEPTHS)

# Drain and credit trace of one run at one depth
TRACE_DEPTH ?= 7
TRACE_TEST ?= +test=workload
TRACE_FROM ?= 400
TRACE_TO ?= 600

drain-trace:
	@mkdir -p build/trace
	echo "$(TRACE_TEST)" > build/trace/runs.txt
	$(TB_DEPTH_PERIODS) BENCH_RUNS=build/trace/runs.txt BENCH_PLUSARGS="+trace_from=$(TRACE_FROM) +trace_to=$(TRACE_TO)" \
	  bash scripts/depth_bench.sh build/trace $(TRACE_DEPTH) -- scripts/drain_trace.sv || true
	grep -h '^TRACE\|BENCH FAIL' build/trace/depth$(TRACE_DEPTH)/logs/run1.log > build/trace/trace.txt
	@echo "Trace lines in build/trace/trace.txt"

.PHONY: sim-depths drain-trace

.DEFAULT_GOAL := $(tb_default_goal)
