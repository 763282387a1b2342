# Haiphong-MPT build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include config/config.mk
-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tb/probe.mk
-include tb/draws.mk
-include scripts.mk
-include ci.mk
-include views.mk
-include handoff.mk
-include timing.mk

# Tools and inputs of the layout
PNR ?=
PNR_BATCH ?= $(PNR) -exit
VIEWER ?= openroad
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/haiphong_mpt.v)
SDC ?= $(or $(SYNTH_SDC),constraints/func.sdc)
B ?= $(BUILD)/flow

SDC_FILES := $(SDC) $(wildcard constraints/*.tcl)
COMMON := flow/settings.tcl flow/config/$(CONFIG).tcl flow/setup.tcl $(SDC_FILES) $(FLOW_EXTRA_INPUTS)
STAMPS := $(B)/stamps

.PHONY: floorplan scan grid spares place cts global-route route eco final picture ci-flow \
	check-layout check-layout-bad check-layout-spare-bad check-outline-bad power-sources signoff FORCE

floorplan: $(B)/1_floorplan.odb
scan: $(B)/2_scan.odb
grid: $(B)/3_grid.odb
spares: $(B)/4_spares.odb
place: $(B)/5_place.odb
cts: $(B)/6_cts.odb
global-route: $(B)/7_global_route.odb
route: $(B)/8_route.odb
eco: $(B)/9_eco.odb
final: $(B)/haiphong_mpt.gds

# Keep a stamp of each stage's inputs, rewritten only when their content
# changes, so that a stage is redone for a new input and never for a date
define update_stamp
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Run one stage from the previous stage's database
# (1: database, 2: script, 3: previous database, 4: further inputs)
define stage
$(STAMPS)/$(1): $(if $(3),$(B)/$(3).odb,$(NETLIST)) $(COMMON) flow/$(2).tcl $(4) FORCE
	$$(update_stamp)

$(B)/$(1).odb: $(STAMPS)/$(1)
	$$(if $$(PNR),,$$(error PNR names the router: set it in tools/tools.mk or on the command line))
	@mkdir -p $(B)/logs
	@echo "Running $(1)"
	FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) $(if $(3),FLOW_INPUT_DB=$(B)/$(3).odb) \
	  FLOW_OUTPUT_DB=$$@ $$(PNR_BATCH) flow/$(2).tcl 2>&1 | tee $(B)/logs/$(1).log
endef

$(eval $(call stage,1_floorplan,floorplan,))
$(eval $(call stage,2_scan,scan,1_floorplan))
$(eval $(call stage,3_grid,grid,2_scan))
$(eval $(call stage,4_global_place,global_place,3_grid,flow/stitch.tcl))
$(eval $(call stage,4_spares,spares,4_global_place))
$(eval $(call stage,5_place,place,$(if $(SPARES),4_spares,4_global_place)))
$(eval $(call stage,6_cts,cts,5_place))
$(eval $(call stage,7_global_route,global_route,6_cts))
$(eval $(call stage,8_route,route,7_global_route))
$(eval $(call stage,9_eco,eco,8_route))
$(eval $(call stage,9_eco_bist,eco_bist,9_eco,$(CONSTRAINTS_DIR)/bist.sdc))
$(eval $(call stage,10_final,final,9_eco_bist))

# Stream the routed layout with the cells' layouts
$(B)/haiphong_mpt.gds: $(B)/10_final.odb flow/gds_merge.py
	$(GDS_PYTHON) flow/gds_merge.py $(B)/haiphong_mpt.def $@

# Write any stage's database as DEF, for the early sign-off and the picture
$(B)/%.def: $(B)/%.odb flow/write_def.tcl
	FLOW_INPUT_DB=$< FLOW_DEF=$@ $(PNR_BATCH) flow/write_def.tcl

# Write the bumps' feed points for sign-off from the power grid
power-sources: $(B)/3_grid.odb
	POWER_TOML=$(POWER_SOURCES) FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$(B)/3_grid.odb \
	  $(PNR_BATCH) flow/power_sources.tcl

# Check the placed design against the floorplan and scan targets
check-layout: $(B)/5_place.odb
	FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$< \
	  $(PNR_BATCH) flow/check_layout.tcl

# Show that the check fails on a broken placement
check-layout-bad: $(B)/5_place.odb
	@if FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$< \
	    LAYOUT_EDIT=tests/cases/layout_broken.tcl $(PNR_BATCH) flow/check_layout.tcl; then \
	  echo "FAIL: the layout check passed a broken placement"; exit 1; \
	else \
	  echo "PASS: the layout check rejected the broken placement"; \
	fi

# Show that the outline check fails on this configuration's netlist in the
# other configuration's outline
OUTLINE_BAD := $(BUILD)/outline_bad

check-outline-bad: $(NETLIST)
	@mkdir -p $(OUTLINE_BAD)
	FLOW_SETTINGS_EDIT=flow/config/$(OTHER_CONFIG).tcl FLOW_BUILD=$(OUTLINE_BAD) NETLIST=$(NETLIST) SDC=$(SDC) \
	  FLOW_OUTPUT_DB=$(OUTLINE_BAD)/1_floorplan.odb $(PNR_BATCH) flow/floorplan.tcl > $(OUTLINE_BAD)/floorplan.log 2>&1 \
	  || { tail -20 $(OUTLINE_BAD)/floorplan.log; exit 1; }
	@if FLOW_SETTINGS_EDIT=flow/config/$(OTHER_CONFIG).tcl CHECK_OUTLINE_ONLY=1 FLOW_BUILD=$(OUTLINE_BAD) NETLIST=$(NETLIST) \
	    SDC=$(SDC) FLOW_INPUT_DB=$(OUTLINE_BAD)/1_floorplan.odb $(PNR_BATCH) flow/check_layout.tcl 2>&1 \
	    | tee $(OUTLINE_BAD)/check.log | grep '^pass\|^FAIL'; [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "FAIL: the outline check passed $(CONFIG)'s netlist in the $(OTHER_CONFIG) outline"; exit 1; \
	elif ! grep -q '^FAIL: starting utilization' $(OUTLINE_BAD)/check.log; then \
	  echo "FAIL: the outline check failed, but not on the starting utilization"; exit 1; \
	else \
	  echo "PASS: the outline check rejected $(CONFIG)'s netlist in the $(OTHER_CONFIG) outline"; \
	fi

# Show that the layout check fails on a spare flop moved into a channel, and
# on a functional flop taken off its chain, each for its own reason
# (1: edit of the placement, 2: text of the failure, 3: log)
define layout_expect_failure
	@mkdir -p $(dir $(3))
	@FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$< LAYOUT_EDIT=$(1) $(PNR_BATCH) flow/check_layout.tcl \
	  > $(3) 2>&1; status=$$?; grep '^Applying\|^Moved\|^Took\|^FAIL' $(3); \
	if [ $$status -eq 0 ]; then echo "FAIL: the layout check passed $(1)"; exit 1; fi; \
	if ! grep -q '$(2)' $(3); then echo "FAIL: the layout check failed on $(1), but not with '$(2)'"; exit 1; fi; \
	echo "PASS: the layout check rejected $(1)"
endef

SPARE_IN_CHANNEL := ^FAIL: 1 registers in the channels
SPARE_OFF_CHAIN := ^FAIL: [0-9]* of [0-9]* functional scan flops on the chains

check-layout-spare-bad: $(B)/5_place.odb
	$(call layout_expect_failure,tests/cases/spare/layout_flop_in_channel.tcl,$(SPARE_IN_CHANNEL),$(B)/reports/in_channel.log)
	$(call layout_expect_failure,tests/cases/spare/layout_flop_off_chain.tcl,$(SPARE_OFF_CHAIN),$(B)/reports/off_chain.log)

ci-flow: check-layout check-layout-bad check-outline-bad
ci-flow: $(if $(SPARES),check-layout-spare-bad)

# Draw the final layout
picture: $(RUNS_DIR)/layout.png

$(RUNS_DIR)/layout.png: $(B)/10_final.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(B)/haiphong_mpt.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit flow/picture.tcl

# Map the global routes' congestion in the south third. It reroutes the
# clock-tree stage's database as it stands and saves none, so that a map
# never starts the flow.
.PHONY: congestion
CONGESTION_GUIDES := $(B)/reports/congestion.guide
CONGESTION_LAYOUT := $(B)/reports/congestion_layout.txt

congestion: own-deps
	@test -f $(B)/6_cts.odb || { echo "FAIL congestion: no $(B)/6_cts.odb, run make cts first"; exit 1; }
	@mkdir -p $(B)/reports $(RUNS_DIR)
	FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$(B)/6_cts.odb CONGESTION_GUIDES=$(CONGESTION_GUIDES) \
	  CONGESTION_LAYOUT=$(CONGESTION_LAYOUT) $(PNR_BATCH) flow/congestion.tcl
	$(OWN_PYTHON) scripts/congestion_map.py --guides $(CONGESTION_GUIDES) --layout $(CONGESTION_LAYOUT) \
	  --out $(RUNS_DIR)/congestion-south.png

# Minimum period at SS with the 1.2 GHz grade's SRAM derates, release 1.1's
# and none, on the router's extraction or on sign-off's
# (PERIOD_SPEF=build/signoff/NAME/parasitics/SS.spef). A flow with one mode
# times PERIOD_SDC alone.
.PHONY: min-period
PERIOD_SPEF ?= $(B)/10_final.spef
PERIOD_SRAM_DERATES ?= constraints/fast/sram_derates.tcl
PERIOD_SDC ?= $(SDC)
PERIOD_REPORT := $(B)/reports/min_period_$(basename $(notdir $(PERIOD_SDC))).txt
min-period: $(B)/10_final.odb
	@mkdir -p $(B)/reports
	FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(PERIOD_SDC) FLOW_INPUT_DB=$< PERIOD_SPEF=$(PERIOD_SPEF) \
	  PERIOD_SRAM_DERATES=$(PERIOD_SRAM_DERATES) PERIOD_REPORT=$(PERIOD_REPORT) $(PNR_BATCH) flow/min_period.tcl
	@cat $(PERIOD_REPORT)

# Build the layout, run the whole sign-off, then the own checks on its
# outputs, and fail if either failed (SIGNOFF_ARGS=--release for a release)
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_LAYOUT ?= final

signoff: $(SIGNOFF_LAYOUT)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

FORCE:

# Every DRC window of the die with the passed draws that checked it, from
# the folders of sign-off DRC runs given as LABEL=FOLDER in DRC_DRAWS; fails
# while a window is unchecked
DRC_DRAWS ?= default=build/signoff/$(CONFIG)
.PHONY: drc-coverage
drc-coverage: $(B)/haiphong_mpt.def
	@mkdir -p $(RUNS_DIR)
	$(GDS_PYTHON) scripts/drc_coverage.py --def $< --drc $(DRC_DRAWS) --out $(RUNS_DIR)/drc_windows.txt
