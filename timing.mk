# Timing reports of a finished layout: worst paths grouped by cause, every
# corner and mode on sign-off's extraction, and the SRAM paths with the OCV
# stacked on the SRAM derates. The SRAM summary needs a configuration whose
# constraint folder holds sram_derates.tcl (the 1.2 GHz grade and release
# 1.2 on).

timing_default_goal := $(.DEFAULT_GOAL)

# The layout's folder, as the Makefile sets it, for the rules below
B ?= $(BUILD)/flow

.PHONY: path-classes

# Worst paths of every mode grouped by cause, at a stage's database, with
# the five worst of each scene; CLASSES_SPEF_DIR=build/signoff/NAME/parasitics
# times the final database on sign-off's extraction
CLASSES_STAGE ?= 6_cts
CLASSES_NAME := $(if $(CLASSES_SPEF_DIR),signoff,$(CLASSES_STAGE))
path-classes: $(B)/$(CLASSES_STAGE).odb
	FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$< CLASSES_OUT=$(B)/reports/classes_$(CLASSES_NAME) \
	  $(if $(CLASSES_SPEF_DIR),CLASSES_SPEF_DIR=$(CLASSES_SPEF_DIR)) \
	  CLASSES_TREE=$(if $(filter 1_% 2_% 3_% 4_% 5_%,$(CLASSES_STAGE)),0,1) $(PNR_BATCH) flow/path_classes.tcl
	python3 scripts/path_classes.py $(B)/reports/classes_$(CLASSES_NAME) --worst 5

# Setup and hold of every corner and mode on sign-off's extraction, one
# corner and mode a session, with the five worst paths of each
PATHS_SPEF_DIR ?= build/signoff/$(CONFIG)/parasitics
PATHS_OUT := $(B)/reports/corner_paths
PATHS_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func bist shift,$(corner).$(mode)))
.PHONY: corner-paths
corner-paths: $(PATHS_RUNS:%=$(PATHS_OUT)/%.done)
	python3 scripts/path_classes.py $(PATHS_OUT) --worst 5

$(PATHS_OUT)/%.done: $(B)/10_final.odb flow/corner_paths.tcl
	@mkdir -p $(PATHS_OUT)
	PATHS_CORNER=$(basename $*) PATHS_MODE=$(subst .,,$(suffix $*)) PATHS_OUT=$(PATHS_OUT) \
	  PATHS_SPEF=$(PATHS_SPEF_DIR)/$(basename $*).spef PATHS_CONSTRAINTS=$(CONSTRAINTS_DIR) FLOW_INPUT_DB=$< \
	  $(PNR_BATCH) flow/corner_paths.tcl > $(PATHS_OUT)/$*.log 2>&1 || { tail -20 $(PATHS_OUT)/$*.log; exit 1; }
	@touch $@

# SRAM paths of every corner and mode with the OCV stacked on the SRAM
# derates, beside the constraints' own, on sign-off's extraction, one corner
# and mode a session
STACKED_SPEF_DIR ?= build/signoff/$(CONFIG)/parasitics
STACKED_OUT := $(B)/reports/sram_stacked
.PHONY: sram-stacked sram-stacked-bad
sram-stacked: $(PATHS_RUNS:%=$(STACKED_OUT)/%.txt)
	@mkdir -p $(RUNS_DIR)
	@{ echo "Written by: make CONFIG=$(CONFIG) sram-stacked (flow/sram_stacked.tcl, scripts/sram_stacked.py)"; \
	  echo "The router's timer on $(B)/10_final.odb with the extraction in $(STACKED_SPEF_DIR)"; \
	  python3 scripts/sram_stacked.py $^; } | tee $(RUNS_DIR)/sram_stacked.txt

# Show that the summary fails on a scene timed without the stacked derates
sram-stacked-bad:
	@if python3 scripts/sram_stacked.py tests/cases/sram_stacked/no_stacked.txt > $(B)/reports/sram_stacked_bad.log 2>&1; then \
	  cat $(B)/reports/sram_stacked_bad.log; echo "FAIL: the summary passed a scene without stacked derates"; exit 1; \
	elif ! grep -q "a derate set is missing" $(B)/reports/sram_stacked_bad.log; then \
	  cat $(B)/reports/sram_stacked_bad.log; echo "FAIL: the summary failed, but not on the missing derate set"; exit 1; \
	else echo "PASS: the summary rejected a scene without stacked derates"; fi

$(STACKED_OUT)/%.txt: $(B)/10_final.odb flow/sram_stacked.tcl $(CONSTRAINTS_DIR)/sram_derates.tcl
	@mkdir -p $(STACKED_OUT)
	STACKED_CORNER=$(basename $*) STACKED_MODE=$(subst .,,$(suffix $*)) STACKED_OUT=$@.new \
	  STACKED_SPEF=$(STACKED_SPEF_DIR)/$(basename $*).spef STACKED_CONSTRAINTS=$(CONSTRAINTS_DIR) FLOW_INPUT_DB=$< \
	  $(PNR_BATCH) flow/sram_stacked.tcl > $(STACKED_OUT)/$*.log 2>&1 || { tail -20 $(STACKED_OUT)/$*.log; exit 1; }
	@mv $@.new $@

.DEFAULT_GOAL := $(timing_default_goal)
