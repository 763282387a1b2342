# Functional ECO of the compact derivative

eco_default_goal := $(.DEFAULT_GOAL)

# Each ECO keeps its RTL patches and recorded files (the start layout's
# checksums, the netlist patch, the proofs' inputs) in a folder of its own
# below eco/, named after its configuration's suffix, and its configuration
# names that folder as ECO_DIR. The shared scripts and make files stay in
# eco/, and no patch lies there, so that no ECO's patch reaches another's
# copy of the RTL.
ECO_TOP := eco
$(if $(ECO_DIR),,$(error config/$(CONFIG).mk names no ECO folder: set ECO_DIR to $(ECO_TOP)/FOLDER))
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RECORDS := $(ECO_DIR)/start.md5 $(ECO_DIR)/netlist_patch.tcl

ECO_RTL_DIR := $(BUILD)/rtl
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

.PHONY: eco-split eco-split-bad eco-rtl eco-start eco-patch eco-layout eco-final

# Fail unless the ECO reads its patches and recorded files from its own
# folder alone: the folder is eco/ and the configuration's suffix, no patch,
# checksum or file named as a record lies in eco/ itself, and the patch list
# is not empty and names only files of the folder
eco-split:
	@failed=0; dir="$(ECO_DIR)"; name="$${dir#$(ECO_TOP)/}"; \
	if [ "$$name" = "$$dir" ] || [ -z "$$name" ] || [ "$${name%/*}" != "$$name" ]; then \
	  echo "FAIL eco-split: ECO_DIR $(ECO_DIR) is not a folder directly below $(ECO_TOP)/"; failed=1; \
	elif [ "$(CONFIG)" != "haiphong_mpt_$$name" ]; then \
	  echo "FAIL eco-split: ECO_DIR $(ECO_DIR) is not named after $(CONFIG)'s suffix"; failed=1; \
	elif [ ! -d "$$dir" ]; then \
	  echo "FAIL eco-split: there is no folder $(ECO_DIR)"; failed=1; \
	fi; \
	for file in $(sort $(wildcard $(addprefix $(ECO_TOP)/,*.patch *.md5 $(notdir $(ECO_RECORDS))))); do \
	  echo "FAIL eco-split: $$file lies directly in $(ECO_TOP)/, outside every ECO's folder"; failed=1; \
	done; \
	if [ -z "$(strip $(ECO_PATCHES))" ]; then echo "FAIL eco-split: the patch list is empty"; failed=1; fi; \
	for file in $(ECO_PATCHES); do \
	  if [ "$$(dirname $$file)" != "$(ECO_DIR)" ]; then \
	    echo "FAIL eco-split: the patch list names $$file, outside $(ECO_DIR)/"; failed=1; \
	  elif [ ! -f "$$file" ]; then \
	    echo "FAIL eco-split: the patch list names $$file, which does not exist"; failed=1; \
	  fi; \
	done; \
	for file in $(ECO_RECORDS); do \
	  [ -f "$$file" ] || { echo "FAIL eco-split: the recorded file $$file does not exist"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS eco-split: every patch listed ($(words $(ECO_PATCHES))) and recorded file ($(words $(ECO_RECORDS))) lies in $(ECO_DIR)/, and none in $(ECO_TOP)/ itself"

# Show that the check fails on two bad inputs in scratch copies of eco/: a
# patch copied into eco/ itself, and a patch list that names a patch in
# another ECO's folder. The unchanged copy must pass first.
ECO_SPLIT_BAD := $(BUILD)/split_bad
ECO_SPLIT_NAME := $(notdir $(ECO_DIR))

define eco_split_case
rm -rf $(ECO_SPLIT_BAD)/$(1) && mkdir -p $(ECO_SPLIT_BAD)/$(1) && cp -r $(ECO_TOP) $(ECO_SPLIT_BAD)/$(1)/eco
endef

eco-split-bad:
	@$(call eco_split_case,clean)
	@$(call eco_split_case,stray)
	@$(call eco_split_case,list)
	@cp $(firstword $(ECO_PATCHES)) $(ECO_SPLIT_BAD)/stray/eco/stray.patch
	@mkdir -p $(ECO_SPLIT_BAD)/list/eco/other && cp $(firstword $(ECO_PATCHES)) $(ECO_SPLIT_BAD)/list/eco/other/late.patch
	@if ! $(MAKE) --no-print-directory eco-split ECO_TOP=$(ECO_SPLIT_BAD)/clean/eco \
	    ECO_DIR=$(ECO_SPLIT_BAD)/clean/eco/$(ECO_SPLIT_NAME) > $(ECO_SPLIT_BAD)/clean.log 2>&1; then \
	  cat $(ECO_SPLIT_BAD)/clean.log; echo "FAIL: the split check failed on an unchanged copy of $(ECO_TOP)/"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory eco-split ECO_TOP=$(ECO_SPLIT_BAD)/stray/eco \
	    ECO_DIR=$(ECO_SPLIT_BAD)/stray/eco/$(ECO_SPLIT_NAME) > $(ECO_SPLIT_BAD)/stray.log 2>&1; then \
	  echo "FAIL: the split check passed a patch in $(ECO_TOP)/ itself"; exit 1; \
	elif ! grep -q '^FAIL eco-split: .*/stray\.patch lies directly in' $(ECO_SPLIT_BAD)/stray.log; then \
	  cat $(ECO_SPLIT_BAD)/stray.log; echo "FAIL: the split check failed, but not on the patch in $(ECO_TOP)/ itself"; exit 1; \
	fi
	@sed -n 's/^FAIL eco-split: /  rejected: /p' $(ECO_SPLIT_BAD)/stray.log
	@if $(MAKE) --no-print-directory eco-split ECO_TOP=$(ECO_SPLIT_BAD)/list/eco \
	    ECO_DIR=$(ECO_SPLIT_BAD)/list/eco/$(ECO_SPLIT_NAME) \
	    ECO_PATCHES="$(patsubst $(ECO_DIR)/%,$(ECO_SPLIT_BAD)/list/eco/$(ECO_SPLIT_NAME)/%,$(ECO_PATCHES)) \
	    $(ECO_SPLIT_BAD)/list/eco/other/late.patch" > $(ECO_SPLIT_BAD)/list.log 2>&1; then \
	  echo "FAIL: the split check passed a patch list that names another folder's patch"; exit 1; \
	elif ! grep -q '^FAIL eco-split: the patch list names .*/other/late\.patch, outside' $(ECO_SPLIT_BAD)/list.log; then \
	  cat $(ECO_SPLIT_BAD)/list.log; echo "FAIL: the split check failed, but not on the other folder's patch"; exit 1; \
	fi
	@sed -n 's/^FAIL eco-split: /  rejected: /p' $(ECO_SPLIT_BAD)/list.log
	@echo "PASS: the split check passed the unchanged copy and rejected both bad inputs"

# Copy the RTL and apply the ECO's own patches to the copy, once the split
# check has passed
eco-rtl: $(ECO_RTL_DIR)/patched.txt

$(ECO_RTL_DIR)/patched.txt: $(wildcard rtl/*.sv) $(ECO_PATCHES) | eco-split
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch --batch --no-backup-if-mismatch -d $(BUILD) -p1 < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

$(filter $(ECO_RTL_DIR)/%,$(DESIGN_RTL)): $(ECO_RTL_DIR)/patched.txt ;

# Build the start layout (c3) by its own configuration's rules, and stop
# unless its DEF and netlist are the recorded ones
eco-start: $(ECO_LAYOUT)/start.txt

$(ECO_LAYOUT)/start.txt: FORCE
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) final
	@mkdir -p $(@D)
	@cd $(ECO_START) && md5sum -c $(CURDIR)/$(ECO_DIR)/start.md5 \
	  || { echo "FAIL eco-start: the start layout differs from its recorded checksums"; exit 1; }
	@cp $(ECO_DIR)/start.md5 $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Derive the netlist patch from the start layout and the patched RTL's synthesis,
# and stop unless it is the committed one
eco-patch: $(ECO_LAYOUT)/netlist_patch.tcl

$(ECO_LAYOUT)/netlist_patch.tcl: $(ECO_LAYOUT)/start.txt $(ECO_SYNTH_NETLIST) eco/derive_patch.py \
    scripts/netlist_trace.py $(ECO_DIR)/netlist_patch.tcl
	$(OWN_PYTHON) eco/derive_patch.py --netlist $(ECO_START)/haiphong_mpt.v --synthesis $(ECO_SYNTH_NETLIST) \
	  --liberty $(SYNTH_LIBS) --depth $(CACHE_DEPTH) --out $@.new
	@cmp -s $@.new $(ECO_DIR)/netlist_patch.tcl \
	  || { echo "FAIL eco-patch: the derived patch differs from $(ECO_DIR)/netlist_patch.tcl"; exit 1; }
	@mv $@.new $@

# Apply the patch to the start layout, place and route it, and write the hand-off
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
own-checks: eco-split eco-split-bad eco-range eco-proofs eco-equiv-final virus decap-figures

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
