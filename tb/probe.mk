# Register window probe over the bench's runs

# Keep the including Makefile's default goal
probe_default_goal := $(.DEFAULT_GOAL)

PROBE_TESTS ?= registers bist reg_reset reset_bist reset_edges core_reset
PROBE_SEEDS ?= 1:40
PROBE_JOBS ?= 4
PROBE_BAD_TESTS ?= registers reg_reset core_reset
PROBE_BAD_SEEDS ?= 1:2

PROBE_BUILD := $(TB_BUILD)/probe
PROBE_BAD_BUILD := $(TB_BUILD)/probe_bad
PROBE_BAD_RTL := $(patsubst rtl/mpt_sync.sv,tests/cases/windows/mpt_sync_three.sv,$(TB_RTL))
PROBE_ARGS = --plusargs "$(TB_PERIOD_ARGS)" --interval $(WINDOWS_INTERVAL) --jobs $(PROBE_JOBS)

.PHONY: probe-windows probe-windows-bad

# Build the locked bench with the probe bound into the design
# (1: build folder, 2: RTL)
define probe_build
$(1)/files.f: tb/fakeram_256x128.sv tb/icg_model.sv $(2) tb/mpt_ref_model.sv tb/haiphong_mpt_tb.sv \
    scripts/windows_probe.sv tb/probe.mk $(DESIGN)
	mkdir -p $(1)
	printf '%s\n' tb/fakeram_256x128.sv tb/icg_model.sv $(2) tb/mpt_ref_model.sv tb/haiphong_mpt_tb.sv \
	  scripts/windows_probe.sv > $$@

$(1)/verilator/V$(TB_TOP): $(1)/files.f
	@echo "Building the bench with the window probe in $(1)"
	$(VERILATOR) --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	  --top-module $(TB_TOP) -Mdir $(1)/verilator -f $(1)/files.f \
	  > $(1)/verilator_build.log 2>&1 || { tail -40 $(1)/verilator_build.log; exit 1; }
endef

$(eval $(call probe_build,$(PROBE_BUILD),$(TB_RTL)))
$(eval $(call probe_build,$(PROBE_BAD_BUILD),$(PROBE_BAD_RTL)))

# Run the twelve runs and every seed of the register tests, then hold each
# window to the interface document
probe-windows: $(PROBE_BUILD)/verilator/V$(TB_TOP)
	python3 scripts/windows_probe.py --binary $< $(PROBE_ARGS) --bench-runs $(TB_RUNS) \
	  --tests $(PROBE_TESTS) --seeds $(PROBE_SEEDS) --out $(PROBE_BUILD)/runs

# Show that the probe's check fails with a synchronizer one stage longer
probe-windows-bad: $(PROBE_BAD_BUILD)/verilator/V$(TB_TOP)
	@python3 scripts/windows_probe.py --binary $< $(PROBE_ARGS) --tests $(PROBE_BAD_TESTS) \
	  --seeds $(PROBE_BAD_SEEDS) --out $(PROBE_BAD_BUILD)/runs 2>&1 | tee $(PROBE_BAD_BUILD)/check.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL: the probe's window check passed a bad input"; exit 1; fi; \
	if ! grep -q "^FAIL probe: .* outside " $(PROBE_BAD_BUILD)/check.log; then \
	  echo "FAIL: the probe's window check failed, but not on a window"; exit 1; fi; \
	echo "PASS: the probe's window check rejected the bad input"

.DEFAULT_GOAL := $(probe_default_goal)
