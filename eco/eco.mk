# Functional ECO of the compact derivative

eco_default_goal := $(.DEFAULT_GOAL)

ECO_RTL_DIR := $(BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START_CONFIG := haiphong_mpt_compact
ECO_START := build/compact/flow
ECO_LAYOUT := $(BUILD)/layout
ECO_STAMPS := $(ECO_LAYOUT)/stamps
ECO_SETTINGS := flow/settings.tcl flow/setup.tcl flow/config/haiphong_mpt_compact.tcl \
  flow/config/haiphong_mpt_compact_eco.tcl constraints/func.sdc $(wildcard constraints/*.tcl)

# Judge the ECO's layout, run the own checks on it, and hand it off
SIGNOFF_LAYOUT := eco-final
OWN_FLOW := $(ECO_LAYOUT)
LAYOUT_DIR := $(ECO_LAYOUT)
LAYOUT_DB := $(ECO_LAYOUT)/13_eco_repair_bist.odb
LAYOUT_SPEF := $(ECO_LAYOUT)/13_eco_repair_bist.spef

-include eco/proofs.mk
-include eco/mutant14.mk
-include eco/mutant14_window.mk
-include eco/bench.mk
-include tools/eco_rtl.mk
-include tools/eco.mk

.PHONY: eco-rtl eco-start eco-patch eco-layout eco-final

# Copy the RTL and apply the patches to the copy
eco-rtl: $(ECO_RTL_DIR)/patched.txt

$(ECO_RTL_DIR)/patched.txt: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch --batch --no-backup-if-mismatch -d $(BUILD) -p1 < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

$(filter $(ECO_RTL_DIR)/%,$(DESIGN_RTL)): $(ECO_RTL_DIR)/patched.txt ;

# Build layout c2 by its own configuration's rules from the frozen files, and
# stop unless its DEF and netlist are the released ones
eco-start: $(ECO_LAYOUT)/start.txt

$(ECO_LAYOUT)/start.txt: FORCE
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) final
	@mkdir -p $(@D)
	@cd $(ECO_START) && md5sum -c $(CURDIR)/eco/start.md5 \
	  || { echo "FAIL eco-start: layout c2 differs from release 2.0"; exit 1; }
	@cp eco/start.md5 $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Derive the netlist patch from layout c2 and the patched RTL's synthesis,
# and stop unless it is the committed one
eco-patch: $(ECO_LAYOUT)/netlist_patch.tcl

$(ECO_LAYOUT)/netlist_patch.tcl: $(ECO_LAYOUT)/start.txt $(ECO_SYNTH_NETLIST) eco/derive_patch.py \
    scripts/netlist_trace.py eco/netlist_patch.tcl
	$(OWN_PYTHON) eco/derive_patch.py --netlist $(ECO_START)/haiphong_mpt.v --synthesis $(ECO_SYNTH_NETLIST) \
	  --liberty $(SYNTH_LIBS) --depth $(CACHE_DEPTH) --out $@.new
	@cmp -s $@.new eco/netlist_patch.tcl \
	  || { echo "FAIL eco-patch: the derived patch differs from eco/netlist_patch.tcl"; exit 1; }
	@mv $@.new $@

# Apply the patch to layout c2, place and route it, and write the hand-off
# layout. The stage is redone when its inputs' content changes.
eco-layout: $(ECO_LAYOUT)/11_eco_function.odb

$(ECO_STAMPS)/11_eco_function: $(ECO_LAYOUT)/start.txt $(ECO_LAYOUT)/netlist_patch.tcl $(ECO_SETTINGS) \
    flow/eco_function.tcl flow/eco_common.tcl FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi

$(ECO_LAYOUT)/11_eco_function.odb: $(ECO_STAMPS)/11_eco_function
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "Running 11_eco_function"
	FLOW_BUILD=$(ECO_LAYOUT) SDC=constraints/func.sdc FLOW_INPUT_DB=$(ECO_START)/10_final.odb \
	  ECO_PATCH=$(ECO_LAYOUT)/netlist_patch.tcl FLOW_OUTPUT_DB=$@ \
	  $(PNR_BATCH) flow/eco_function.tcl 2>&1 | tee $(ECO_LAYOUT)/logs/11_eco_function.log

# Repair timing in each mode on the routed wires, the functional mode first
define eco_repair
$$(ECO_STAMPS)/$(1): $$(ECO_LAYOUT)/$(2).odb $$(ECO_SETTINGS) constraints/$(3).sdc flow/eco_function_repair.tcl \
    flow/eco_common.tcl FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $$(@F) changed"; fi

$$(ECO_LAYOUT)/$(1).odb: $$(ECO_STAMPS)/$(1)
	@echo "Running $(1)"
	FLOW_BUILD=$$(ECO_LAYOUT) SDC=constraints/$(3).sdc FLOW_INPUT_DB=$$(ECO_LAYOUT)/$(2).odb FLOW_OUTPUT_DB=$$@ \
	  $$(PNR_BATCH) flow/eco_function_repair.tcl 2>&1 | tee $$(ECO_LAYOUT)/logs/$(1).log
endef

$(eval $(call eco_repair,12_eco_repair_func,11_eco_function,func))
$(eval $(call eco_repair,13_eco_repair_bist,12_eco_repair_func,bist))

# Write the hand-off layout
$(ECO_LAYOUT)/haiphong_mpt.def: $(ECO_LAYOUT)/13_eco_repair_bist.odb flow/write_def.tcl
	FLOW_INPUT_DB=$< FLOW_DEF=$@ $(PNR_BATCH) flow/write_def.tcl

$(ECO_LAYOUT)/haiphong_mpt.v: $(ECO_LAYOUT)/13_eco_repair_bist.odb flow/write_netlist.tcl
	FLOW_INPUT_DB=$< FLOW_NETLIST=$@ $(PNR_BATCH) flow/write_netlist.tcl

$(ECO_LAYOUT)/haiphong_mpt.gds: $(ECO_LAYOUT)/haiphong_mpt.def $(ECO_LAYOUT)/haiphong_mpt.v flow/gds_merge.py
	$(GDS_PYTHON) flow/gds_merge.py $(ECO_LAYOUT)/haiphong_mpt.def $@

# The patch adds no register, so the scan chains stay as stitched
$(ECO_LAYOUT)/scan_chains.rpt: $(ECO_LAYOUT)/start.txt
	cp $(ECO_START)/scan_chains.rpt $@

eco-final: $(ECO_LAYOUT)/haiphong_mpt.gds $(ECO_LAYOUT)/scan_chains.rpt

# The ECO's own checks come with the layout's
own-checks: eco-range eco-proofs eco-equiv-final virus decap-figures

.PHONY: eco-equiv-final

eco-equiv-final: $(ECO_LAYOUT)/haiphong_mpt.v
	$(MAKE) --no-print-directory eco-equiv ECO_EQ_NETLIST=$(ECO_LAYOUT)/haiphong_mpt.v ECO_EQ_NAME=final

.DEFAULT_GOAL := $(eco_default_goal)

# Draw the ECO's layout, and its changed cells over the SRAM row
.PHONY: eco-picture eco-drc-windows

eco-picture: $(ECO_LAYOUT)/haiphong_mpt.def own-deps
	@mkdir -p $(RUNS_DIR)
	PICTURE_DEF=$(ECO_LAYOUT)/haiphong_mpt.def PICTURE_PNG=$(RUNS_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit flow/picture.tcl
	$(OWN_PYTHON) eco/eco_picture.py --start $(ECO_START)/haiphong_mpt.def --final $(ECO_LAYOUT)/haiphong_mpt.def \
	  --out $(RUNS_DIR)/eco_cells.png

# List the DRC windows that hold a changed cell or net, and which of them the
# given DRC folders of sign-off runs checked; fail while any is unchecked
ECO_DRC_DIRS ?= build/signoff/$(CONFIG)/drc
ECO_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

eco-drc-windows: $(ECO_LAYOUT)/haiphong_mpt.def
	@mkdir -p $(RUNS_DIR)
	$(GDS_PYTHON) eco/drc_windows.py --start $(ECO_START)/haiphong_mpt.def --final $(ECO_LAYOUT)/haiphong_mpt.def \
	  --lef $(ECO_LEFS) --drc $(ECO_DRC_DIRS) --out $(RUNS_DIR)/drc_windows.txt
