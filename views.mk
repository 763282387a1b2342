# Hand-off views

views_default_goal := $(.DEFAULT_GOAL)

# A configuration may hand off another stage's layout
LAYOUT_DIR ?= $(BUILD)/flow
LAYOUT_DB ?= $(LAYOUT_DIR)/10_final.odb
LAYOUT_SPEF ?= $(LAYOUT_DIR)/10_final.spef

VIEW_DIR := $(BUILD)/views
VIEW_DB := $(LAYOUT_DB)
VIEW_SPEF := $(LAYOUT_SPEF)
VIEW_RUNS := SS-func SS-bist SS-shift TT-func FF-func

.PHONY: views

views: $(VIEW_RUNS:%=$(VIEW_DIR)/%.done) $(LAYOUT_DIR)/haiphong_mpt.gds
	cp $(LAYOUT_DIR)/haiphong_mpt.gds $(LAYOUT_DIR)/haiphong_mpt.v $(VIEW_DIR)/
	cp $(VIEW_SPEF) $(VIEW_DIR)/haiphong_mpt.spef
	@ls -l $(VIEW_DIR)

# Write each corner's views in a session of its own, so that no view takes
# another corner's delays
$(VIEW_DIR)/%.done: $(VIEW_DB) $(VIEW_SPEF) flow/views.tcl flow/settings.tcl flow/config/$(CONFIG).tcl \
  $(sort $(wildcard constraints/* $(CONSTRAINTS_DIR)/*))
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$(word 1,$(subst -, ,$*)) VIEW_MODE=$(word 2,$(subst -, ,$*)) VIEW_DIR=$(VIEW_DIR) \
	  VIEW_CONSTRAINTS=$(CONSTRAINTS_DIR) VIEW_SPEF=$(VIEW_SPEF) FLOW_INPUT_DB=$(VIEW_DB) $(PNR_BATCH) flow/views.tcl \
	  > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	touch $@

.DEFAULT_GOAL := $(views_default_goal)
