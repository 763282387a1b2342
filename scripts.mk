# Own sign-off checks

own_default_goal := $(.DEFAULT_GOAL)
-include tools/own_checks.mk

OWN := $(BUILD)/own
OWN_PYTHON ?= python3
OWN_TIMER ?= openroad
OWN_THREADS := 2
OWN_SIGNOFF ?= build/signoff/$(CONFIG)
OWN_FLOW ?= $(BUILD)/flow
OWN_DEF ?= $(OWN_FLOW)/haiphong_mpt.def
OWN_NETLIST ?= $(OWN_SIGNOFF)/layout/final.v
OWN_CHAIN_REPORT ?= $(OWN_FLOW)/scan_chains.rpt
OWN_RTL := $(DESIGN_RTL)
OWN_CELLS := $(OWN)/cells/cells.f
OWN_SDC := $(CONSTRAINTS_DIR)/func.sdc
# Cell views and settings of the checks that know spare cells by their
# connections (configurations that set SPARES)
OWN_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
OWN_SETTINGS := flow/config/$(CONFIG).tcl

.PHONY: own-checks own-bad own-skew own-skew-cts own-skew-bad own-slvt own-slvt-bad \
	own-reset-x own-reset-x-rtl own-reset-x-netlist own-reset-x-bad own-scan own-scan-bad \
	own-bist own-bist-bad own-ir own-ir-bad own-config own-config-bad own-define-bad own-deps \
	own-spares own-spares-bad own-scan-spare-bad

own-checks: own-skew own-slvt own-reset-x own-scan own-bist own-ir own-config
own-checks: $(if $(SPARES),own-spares)

# Install the plotting package of the IR maps where it is missing
own-deps:
	@$(OWN_PYTHON) -c "import matplotlib" 2>/dev/null || { \
	  echo "Installing matplotlib for the IR maps"; \
	  $(OWN_PYTHON) -m pip install --quiet matplotlib \
	  || { apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q python3-matplotlib; }; }
	@$(OWN_PYTHON) -c "import matplotlib" || { echo "FAIL own-deps: matplotlib could not be installed"; exit 1; }
own-bad: own-skew-bad own-slvt-bad own-reset-x-bad own-scan-bad own-bist-bad own-ir-bad own-config-bad own-define-bad
own-bad: $(if $(SPARES),own-spares-bad own-scan-spare-bad)

# Run a check on a bad input; it must fail and print the given reason
# (1: command, 2: text of the failure, 3: log)
define own_expect_failure
	@mkdir -p $(dir $(3))
	@$(1) 2>&1 | tee $(3); status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "FAIL: the check passed a bad input"; exit 1; fi; \
	if ! grep -q "$(2)" $(3); then echo "FAIL: the check failed, but not with '$(2)'"; exit 1; fi; \
	echo "PASS: the check rejected the bad input"
endef

# Write run-time copies of the kit's cell models
$(OWN_CELLS): scripts/cell_models.py
	$(OWN_PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(OWN)/cells

# Clock skew with sign-off's parasitics
own-skew:
	$(OWN_PYTHON) scripts/clock_skew.py --config $(SIGNOFF_CONFIG) --sdc $(OWN_SDC) --def $(OWN_DEF) \
	  --parasitics $(OWN_SIGNOFF)/parasitics --timer $(OWN_TIMER) --threads $(OWN_THREADS) --out $(OWN)/skew

# Clock skew at the clock-tree stage, on the placement estimate
$(OWN)/6_cts.def: $(OWN_FLOW)/6_cts.odb
	@mkdir -p $(OWN)
	FLOW_INPUT_DB=$< FLOW_DEF=$@ $(OWN_WRITE_DEF)

own-skew-cts: $(OWN)/6_cts.def
	$(OWN_PYTHON) scripts/clock_skew.py --config $(SIGNOFF_CONFIG) --sdc $(OWN_SDC) --def $< --estimate \
	  --timer $(OWN_TIMER) --threads $(OWN_THREADS) --out $(OWN)/skew_cts

# Show that the skew check fails with one SRAM clocked from the root
own-skew-bad: $(OWN)/6_cts.def
	$(call own_expect_failure,$(OWN_PYTHON) scripts/clock_skew.py --config $(SIGNOFF_CONFIG) --sdc $(OWN_SDC) --def $< \
	  --estimate --corners TT \
	  --edit tests/cases/own/skew_sram_on_root.tcl --timer $(OWN_TIMER) --threads $(OWN_THREADS) \
	  --out $(OWN)/skew_bad,FAIL clock_skew,$(OWN)/skew_bad/check.log)

# SLVT share of the final netlist
own-slvt:
	$(OWN_PYTHON) scripts/slvt_share.py $(OWN_NETLIST)

# Show that the SLVT check fails on a copy with every RVT cell made SLVT
own-slvt-bad:
	@mkdir -p $(OWN)/slvt_bad
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/' $(OWN_NETLIST) > $(OWN)/slvt_bad/netlist.v
	$(call own_expect_failure,$(OWN_PYTHON) scripts/slvt_share.py $(OWN)/slvt_bad/netlist.v,FAIL slvt_share,$(OWN)/slvt_bad/check.log)

# Control outputs after reset from an unknown start, RTL and final netlist
own-reset-x: own-reset-x-rtl own-reset-x-netlist

own-reset-x-rtl: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/reset_x.py --sim "$(OWN_SIM_RTL)" --cells $(OWN_CELLS) --rtl $(OWN_RTL) --out $(OWN)/reset_x

own-reset-x-netlist: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/reset_x.py --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) --netlist $(OWN_NETLIST) \
	  --out $(OWN)/reset_x

# Show that the reset check fails on RTL whose logic reset never acts
own-reset-x-bad: $(OWN_CELLS)
	@mkdir -p $(OWN)/reset_x_bad
	sed 's/assign logic_reset = .*/assign logic_reset = 1'"'"'b0;/' rtl/mpt_reset_sync.sv > $(OWN)/reset_x_bad/mpt_reset_sync.sv
	$(call own_expect_failure,$(OWN_PYTHON) scripts/reset_x.py --sim "$(OWN_SIM_RTL)" --cells $(OWN_CELLS) \
	  --rtl $(patsubst rtl/mpt_reset_sync.sv,$(OWN)/reset_x_bad/mpt_reset_sync.sv,$(OWN_RTL)) \
	  --out $(OWN)/reset_x_bad,control output samples unknown,$(OWN)/reset_x_bad/check.log)

# Scan shift through every chain of the final netlist. Where the
# configuration has spares, they are known by their connections and left
# out, and the final DEF holds every flop out of the channels.
OWN_SCAN_SPARES := $(if $(SPARES), --lef $(OWN_LEF) --def $(OWN_DEF))

own-scan: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN_NETLIST) --report $(OWN_CHAIN_REPORT) \
	  --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) --out $(OWN)/scan$(OWN_SCAN_SPARES)

# Show that the scan check fails on a copy with one scan connection cut
own-scan-bad: $(OWN_CELLS)
	@mkdir -p $(OWN)/scan_bad
	$(OWN_PYTHON) tests/cases/own/cut_scan.py $(OWN_NETLIST) $(OWN)/scan_bad/netlist.v
	$(call own_expect_failure,$(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN)/scan_bad/netlist.v \
	  --report $(OWN_CHAIN_REPORT) --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) --out $(OWN)/scan_bad$(OWN_SCAN_SPARES),broken after,$(OWN)/scan_bad/check.log)

# Show that the scan check fails on a copy of the netlist with a functional
# flop taken off its chain, and on a copy of the DEF with a spare flop in a
# channel
own-scan-spare-bad: $(OWN_CELLS)
	@mkdir -p $(OWN)/scan_spare_bad
	$(OWN_PYTHON) tests/cases/spare/flop_off_chain.py $(OWN_NETLIST) $(OWN)/scan_spare_bad/off_chain.v
	$(call own_expect_failure,$(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN)/scan_spare_bad/off_chain.v \
	  --report $(OWN_CHAIN_REPORT) --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) --lef $(OWN_LEF) --def $(OWN_DEF) \
	  --out $(OWN)/scan_spare_bad/off_chain,FAIL scan_shift: .*functional scan flops are on no chain,$(OWN)/scan_spare_bad/off_chain.log)
	$(OWN_PYTHON) tests/cases/spare/flop_in_channel.py $(OWN_DEF) $(OWN)/scan_spare_bad/in_channel.def
	$(call own_expect_failure,$(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN_NETLIST) \
	  --report $(OWN_CHAIN_REPORT) --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) --lef $(OWN_LEF) \
	  --def $(OWN)/scan_spare_bad/in_channel.def \
	  --out $(OWN)/scan_spare_bad/in_channel,FAIL scan_shift: .*flops in the channels,$(OWN)/scan_spare_bad/in_channel.log)

# Spare cells of the final DEF and netlist, known by their connections:
# counts by type and cluster, every input tied, every output open, spare
# flops tied low and out of the chains, and every site within the
# configuration's reach of a cluster that holds its whole mix
own-spares:
	$(OWN_PYTHON) scripts/spare_check.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) --lef $(OWN_LEF) \
	  --settings $(OWN_SETTINGS) --out $(OWN)/spares

# Show that it fails on copies of the DEF and the netlist with one cluster
# removed, and with one spare's output loaded
own-spares-bad:
	@mkdir -p $(OWN)/spares_bad
	$(OWN_PYTHON) tests/cases/spare/remove_cluster.py $(OWN_DEF) $(OWN_NETLIST) $(OWN)/spares_bad/removed
	$(call own_expect_failure,$(OWN_PYTHON) scripts/spare_check.py --def $(OWN)/spares_bad/removed.def \
	  --netlist $(OWN)/spares_bad/removed.v --lef $(OWN_LEF) --settings $(OWN_SETTINGS) \
	  --out $(OWN)/spares_bad/removed,FAIL spare_check: .*band clusters against,$(OWN)/spares_bad/removed.log)
	$(OWN_PYTHON) tests/cases/spare/load_spare_output.py $(OWN_DEF) $(OWN_NETLIST) $(OWN)/spares_bad/loaded
	$(call own_expect_failure,$(OWN_PYTHON) scripts/spare_check.py --def $(OWN)/spares_bad/loaded.def \
	  --netlist $(OWN)/spares_bad/loaded.v --lef $(OWN_LEF) --settings $(OWN_SETTINGS) \
	  --out $(OWN)/spares_bad/loaded,FAIL spare_check: .*with every input tied drive a load,$(OWN)/spares_bad/loaded.log)

# BIST runs of the testbench on the final netlist
own-bist: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/bist_netlist.py --netlist $(OWN_NETLIST) --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) \
	  $(TB_PERIOD_OPTIONS) --out $(OWN)/bist

# Show that the BIST check fails when a macro has a stuck bit in a run that expects none
own-bist-bad: $(OWN_CELLS)
	$(call own_expect_failure,$(OWN_PYTHON) scripts/bist_netlist.py --netlist $(OWN_NETLIST) --sim "$(OWN_SIM_NETLIST)" \
	  --cells $(OWN_CELLS) $(TB_PERIOD_OPTIONS) --tests bist --plusargs "+stuck_mem=0 +stuck_sram=h1 +stuck_bit=5" \
	  --out $(OWN)/bist_bad,runs failed on the netlist,$(OWN)/bist_bad/check.log)

# IR drop maps at 1.25 times the virus power
own-ir: own-deps
	$(OWN_PYTHON) scripts/ir_map.py --ir $(OWN_SIGNOFF)/ir --out $(RUNS_DIR)

# Show that the IR check fails on voltages with a 25 mV drop on VDD
own-ir-bad: own-deps
	$(call own_expect_failure,$(OWN_PYTHON) scripts/ir_map.py --ir tests/cases/own/ir_deep --out $(OWN)/ir_bad,FAIL ir_map,$(OWN)/ir_bad/check.log)

# Write-cache depth that the final netlist reads back in CONFIG
own-config: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/config_check.py --netlist $(OWN_NETLIST) --depth $(CACHE_DEPTH) --sim "$(OWN_SIM_NETLIST)" \
	  --cells $(OWN_CELLS) --out $(OWN)/config

# Show that it fails on the other configuration's synthesized netlist, whose
# depth differs
own-config-bad: $(OWN_CELLS)
	$(MAKE) --no-print-directory synth CONFIG=$(OTHER_CONFIG)
	$(call own_expect_failure,$(OWN_PYTHON) scripts/config_check.py --netlist $(OTHER_BUILD)/synth/haiphong_mpt.v \
	  --depth $(CACHE_DEPTH) --sim "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) --out $(OWN)/config_bad,FAIL config_depth,$(OWN)/config_bad/check.log)

# Show that a misspelt depth define stops the build, in make and in the RTL
# read, while the configuration's own define reads cleanly
OWN_LINT := $(VERILATOR) --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module haiphong_mpt \
  tb/fakeram_256x128.sv tb/icg_model.sv $(OWN_RTL)

own-define-bad:
	@mkdir -p $(OWN)/define_bad
	$(OWN_LINT) $(DESIGN_DEFINES:%=-D%)
	@echo "PASS: the RTL reads with $(DESIGN_DEFINES)"
	$(call own_expect_failure,$(MAKE) --no-print-directory -n synth DESIGN=tests/cases/config/misspelt_define.json,\
	  does not define MPT_CACHE_DEPTH,$(OWN)/define_bad/make.log)
	$(call own_expect_failure,$(OWN_LINT) -DMPT_CACHE_DEPT=$(CACHE_DEPTH),\
	  not defined: .\`MPT_CACHE_DEPTH,$(OWN)/define_bad/lint.log)

.DEFAULT_GOAL := $(own_default_goal)
