# 1.2 GHz grade

fast_default_goal := $(.DEFAULT_GOAL)

# The layout's folder, as the Makefile sets it, for the rules below
B ?= $(BUILD)/flow

# The grade's own checks come with the layout's: the floorplan and scan
# check, the views against the layout and the virus stimulus, each held to
# the locked period
own-checks: check-layout check-views virus
check-views: views

# Build layout r16, the start of the frozen check, by release 1.1's own
# rules in the same checkout
.PHONY: frozen-start
signoff: frozen-start
frozen-start:
	$(MAKE) --no-print-directory CONFIG=haiphong_mpt final

.PHONY: min-period path-classes

# Minimum period at SS with the kit's SRAM derates, release 1.1's and none,
# on the router's extraction or on sign-off's (PERIOD_SPEF=.../SS.spef)
PERIOD_SPEF ?= $(B)/10_final.spef
min-period: $(B)/10_final.odb
	@mkdir -p $(B)/reports
	FLOW_BUILD=$(B) NETLIST=$(NETLIST) SDC=$(SDC) FLOW_INPUT_DB=$< PERIOD_SPEF=$(PERIOD_SPEF) \
	  PERIOD_REPORT=$(B)/reports/min_period.txt $(PNR_BATCH) flow/min_period.tcl
	@cat $(B)/reports/min_period.txt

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

.DEFAULT_GOAL := $(fast_default_goal)
