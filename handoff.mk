# Hand-off deliverables

handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_PYTHON ?= python3
HANDOFF_THREADS := 3
HANDOFF_VIEWS := $(BUILD)/views
HANDOFF_FLOW := $(LAYOUT_DIR)
HANDOFF_DEF := $(HANDOFF_FLOW)/haiphong_mpt.def
HANDOFF_DB := $(LAYOUT_DB)
HANDOFF_SPEF := $(LAYOUT_SPEF)
HANDOFF_SIGNOFF ?= build/signoff/$(CONFIG)
HANDOFF_CORNERS := SS TT FF
VIRUS_DIR := $(BUILD)/virus
VIRUS_BIN := $(VIRUS_DIR)/obj/V$(TB_TOP)
VIRUS_SOURCES := scripts/virus_stimulus.vlt $(TB_SOURCES) scripts/virus_stimulus.sv
VIEWS_CHECK_ARGS := --sdc $(CONSTRAINTS_DIR)/func.sdc --limits $(SIGNOFF_CONFIG)
# A constraint folder that sources the shared files names their clock script
# and the file that sets the port budgets
VIEWS_CLOCKS ?=
VIEWS_BUDGETS ?=
VIEWS_CHECK_ARGS += $(if $(VIEWS_CLOCKS),--clocks $(VIEWS_CLOCKS)) $(if $(VIEWS_BUDGETS),--budgets $(VIEWS_BUDGETS))

.PHONY: virus virus-period-bad check-views check-views-bad check-views-period-bad insertion ir-figures decap-figures \
	decap-figures-bad

# Run a command on a bad input; it must fail and print the given reason
# (1: command, 2: text of the failure, 3: log)
define handoff_expect_failure
	@mkdir -p $(dir $(3))
	@$(1) 2>&1 | tee $(3); status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL: the check passed a bad input"; exit 1; fi; \
	if ! grep -q "$(2)" $(3); then echo "FAIL: the check failed, but not with '$(2)'"; exit 1; fi; \
	echo "PASS: the check rejected the bad input"
endef

# Build the testbench with the port dump bound to the design
$(VIRUS_DIR)/files.f: $(VIRUS_SOURCES) handoff.mk $(DESIGN)
	@mkdir -p $(VIRUS_DIR)
	printf '%s\n' $(VIRUS_SOURCES) > $@

$(VIRUS_BIN): $(VIRUS_DIR)/files.f
	@echo "Building the testbench with the port dump"
	$(VERILATOR) --binary --timing --trace-vcd -j $(HANDOFF_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(TB_DEFINES) \
	  --top-module $(TB_TOP) -Mdir $(VIRUS_DIR)/obj -f $< \
	  > $(VIRUS_DIR)/build.log 2>&1 || { tail -40 $(VIRUS_DIR)/build.log; exit 1; }
	@touch $@

# Port VCD and SAIF of the power virus window, at the locked clk period
virus: $(VIRUS_BIN)
	$(HANDOFF_PYTHON) scripts/virus_stimulus.py --binary $(VIRUS_BIN) $(TB_PERIOD_OPTIONS) --cache-depth $(CACHE_DEPTH) \
	  --limits $(SIGNOFF_CONFIG) --work $(VIRUS_DIR) --out $(HANDOFF_VIEWS)

# Show that the period check fails on the port VCD of a build at another
# period (PERIOD_BAD_BUILD, set by the configuration)
virus-period-bad:
	$(if $(PERIOD_BAD_BUILD),,$(error $(CONFIG) names no PERIOD_BAD_BUILD at another period))
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) scripts/virus_stimulus.py --limits $(SIGNOFF_CONFIG) \
	  --period-of $(PERIOD_BAD_BUILD)/views/haiphong_mpt_virus.vcd,from the locked,$(VIRUS_DIR)/period_bad/check.log)

# Check the views as an integrator would
check-views:
	$(if $(PNR_BATCH),,$(error PNR_BATCH names the router's batch command: set it in tools/tools.mk))
	$(HANDOFF_PYTHON) scripts/check_views.py --views $(HANDOFF_VIEWS) --def $(HANDOFF_DEF) --db $(HANDOFF_DB) \
	  --spef $(HANDOFF_SPEF) $(VIEWS_CHECK_ARGS) --corners $(HANDOFF_CORNERS) --timer "$(PNR_BATCH)" \
	  --jobs $(HANDOFF_THREADS) --out $(HANDOFF_VIEWS)/check

# Show that the check fails on an abstract with one south pin on the north
# edge, on a timing view with one input's setup 500 ps later, and on one
# with one input's hold 10 ps easier than the flat timing
check-views-bad:
	$(if $(PNR_BATCH),,$(error PNR_BATCH names the router's batch command: set it in tools/tools.mk))
	@mkdir -p $(HANDOFF_VIEWS)/check_bad
	$(HANDOFF_PYTHON) tests/cases/views/pin_to_north.py $(HANDOFF_VIEWS)/haiphong_mpt.lef $(HANDOFF_VIEWS)/check_bad/north.lef
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) scripts/check_views.py --views $(HANDOFF_VIEWS) --def $(HANDOFF_DEF) \
	  --lef $(HANDOFF_VIEWS)/check_bad/north.lef $(VIEWS_CHECK_ARGS) --only lef --timer "$(PNR_BATCH)" \
	  --out $(HANDOFF_VIEWS)/check_bad/lef,\
	  lookup and update pins on the south edge,$(HANDOFF_VIEWS)/check_bad/lef.log)
	$(HANDOFF_PYTHON) tests/cases/views/late_setup.py $(HANDOFF_VIEWS)/haiphong_mpt_TT.lib $(HANDOFF_VIEWS)/check_bad/late_TT.lib
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) scripts/check_views.py --views $(HANDOFF_VIEWS) --def $(HANDOFF_DEF) \
	  --db $(HANDOFF_DB) --spef $(HANDOFF_SPEF) $(VIEWS_CHECK_ARGS) --corners TT --liberty TT=$(HANDOFF_VIEWS)/check_bad/late_TT.lib \
	  --only timing --timer "$(PNR_BATCH)" --jobs $(HANDOFF_THREADS) --out $(HANDOFF_VIEWS)/check_bad/timing,\
	  FAIL TT: view meets every port budget,$(HANDOFF_VIEWS)/check_bad/timing.log)
	$(HANDOFF_PYTHON) tests/cases/views/early_hold.py $(HANDOFF_VIEWS)/haiphong_mpt_SS.lib $(HANDOFF_VIEWS)/check_bad/easy_SS.lib
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) scripts/check_views.py --views $(HANDOFF_VIEWS) --def $(HANDOFF_DEF) \
	  --db $(HANDOFF_DB) --spef $(HANDOFF_SPEF) $(VIEWS_CHECK_ARGS) --corners SS --liberty SS=$(HANDOFF_VIEWS)/check_bad/easy_SS.lib \
	  --only timing --timer "$(PNR_BATCH)" --jobs $(HANDOFF_THREADS) --out $(HANDOFF_VIEWS)/check_bad/hold,\
	  FAIL SS: no port gains more than 5 ps in the view,$(HANDOFF_VIEWS)/check_bad/hold.log)

# Show that the period check fails on the views of a build at another period
# (PERIOD_BAD_BUILD, set by the configuration)
check-views-period-bad:
	$(if $(PERIOD_BAD_BUILD),,$(error $(CONFIG) names no PERIOD_BAD_BUILD at another period))
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) scripts/check_views.py --views $(PERIOD_BAD_BUILD)/views \
	  $(VIEWS_CHECK_ARGS) --only period --timer "$(PNR_BATCH)" --out $(HANDOFF_VIEWS)/check_period_bad,\
	  FAIL func clk,$(HANDOFF_VIEWS)/check_period_bad/check.log)

# Clock insertion delay, one session for each corner, side by side
insertion:
	$(if $(PNR_BATCH),,$(error PNR_BATCH names the router's batch command: set it in tools/tools.mk))
	@for input in $(HANDOFF_DB) $(HANDOFF_SPEF); do \
	  [ -f $$input ] || { echo "FAIL insertion: $$input is missing, run make final"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_VIEWS)
	@pids=""; for corner in $(HANDOFF_CORNERS); do \
	  echo "Timing the clock tree at $$corner"; \
	  rm -f $(HANDOFF_VIEWS)/insertion_$$corner.txt; \
	  INSERTION_CORNER=$$corner FLOW_INPUT_DB=$(HANDOFF_DB) INSERTION_SDC=$(CONSTRAINTS_DIR)/func.sdc INSERTION_SPEF=$(HANDOFF_SPEF) \
	    INSERTION_OUT=$(HANDOFF_VIEWS)/insertion_$$corner.txt \
	    $(PNR_BATCH) flow/insertion.tcl > $(HANDOFF_VIEWS)/insertion_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  [ -s $(HANDOFF_VIEWS)/insertion_$$corner.txt ] || { tail -20 $(HANDOFF_VIEWS)/insertion_$$corner.log; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "FAIL insertion: a corner's session failed"; exit 1; }; \
	printf '%-3s %-8s %-9s %6s %8s %8s %8s %8s\n' "" Clock Sinks Pins "Min ps" "Mean ps" "Max ps" Spread; \
	cat $(HANDOFF_CORNERS:%=$(HANDOFF_VIEWS)/insertion_%.txt)

# Rail currents, bump currents and worst nodes of a sign-off run's IR solve
ir-figures:
	$(HANDOFF_PYTHON) scripts/ir_figures.py --signoff $(HANDOFF_SIGNOFF) --sources $(POWER_SOURCES) \
	  --bump-pitch $(shell sed -n 's/^set bump_pitch //p' flow/settings.tcl) \
	  --bump-offset $(shell sed -n 's/^set bump_offset //p' flow/settings.tcl) --out $(HANDOFF_VIEWS)/ir_figures.txt

# Capacitance and leakage of the decap cells in the fill, from the kit's
# transistor netlists, since Liberty has no decap cell
decap-figures:
	$(HANDOFF_PYTHON) scripts/decap_figures.py $(HANDOFF_DEF) --csv $(HANDOFF_VIEWS)/decap/decap_figures.csv \
	  --threads $(HANDOFF_THREADS)

# Show that it fails on a layout with a decap that the kit does not have
decap-figures-bad:
	@mkdir -p $(HANDOFF_VIEWS)/decap_bad
	sed '0,/DECAPx2_ASAP7_75t_R/s//DECAPx3_ASAP7_75t_R/' $(HANDOFF_DEF) > $(HANDOFF_VIEWS)/decap_bad/haiphong_mpt.def
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) scripts/decap_figures.py $(HANDOFF_VIEWS)/decap_bad/haiphong_mpt.def \
	  --csv $(HANDOFF_VIEWS)/decap_bad/decap_figures.csv,is not in,$(HANDOFF_VIEWS)/decap_bad/check.log)

.DEFAULT_GOAL := $(handoff_default_goal)
