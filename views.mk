# Hand-off views

views_default_goal := $(.DEFAULT_GOAL)

VIEW_DIR := $(BUILD)/views
VIEW_DB := $(BUILD)/flow/10_final.odb
VIEW_SPEF := $(BUILD)/flow/10_final.spef
VIEW_RUNS := SS-func SS-bist SS-shift TT-func FF-func

.PHONY: views

views: $(VIEW_RUNS:%=$(VIEW_DIR)/%.done) $(BUILD)/flow/haiphong_mpt.gds
	cp $(BUILD)/flow/haiphong_mpt.gds $(BUILD)/flow/haiphong_mpt.v $(VIEW_DIR)/
	cp $(VIEW_SPEF) $(VIEW_DIR)/haiphong_mpt.spef
	@ls -l $(VIEW_DIR)

# Write each corner's views in a session of its own, so that no view takes
# another corner's delays
$(VIEW_DIR)/%.done: $(VIEW_DB) $(VIEW_SPEF) flow/views.tcl flow/settings.tcl flow/config/$(CONFIG).tcl $(wildcard constraints/*)
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$(word 1,$(subst -, ,$*)) VIEW_MODE=$(word 2,$(subst -, ,$*)) VIEW_DIR=$(VIEW_DIR) \
	  VIEW_SPEF=$(VIEW_SPEF) FLOW_INPUT_DB=$(VIEW_DB) $(PNR_BATCH) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	touch $@

.DEFAULT_GOAL := $(views_default_goal)
