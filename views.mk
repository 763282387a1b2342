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

# Spare-cell list, where the configuration has spares: every spare and tie
# cell of the final DEF, known by its connections, with its cell, cluster,
# place and orientation. It is checked against the DEF as it is written.
VIEW_PYTHON ?= python3
VIEW_DEF := $(LAYOUT_DIR)/haiphong_mpt.def
VIEW_SPARES := $(VIEW_DIR)/haiphong_mpt.spares.csv

.PHONY: spare-list check-spare-list check-spare-list-bad

views: $(if $(SPARES),$(VIEW_SPARES))
spare-list: $(VIEW_SPARES)

$(VIEW_SPARES): $(VIEW_DB) scripts/spare_list.py scripts/spare_cells.py
	@mkdir -p $(VIEW_DIR)
	$(VIEW_PYTHON) scripts/spare_list.py --def $(VIEW_DEF) --lef $(OWN_LEF) --out $@.new
	$(VIEW_PYTHON) scripts/spare_list.py --def $(VIEW_DEF) --lef $(OWN_LEF) --check $@.new
	@mv $@.new $@

check-spare-list: $(VIEW_SPARES)
	$(VIEW_PYTHON) scripts/spare_list.py --def $(VIEW_DEF) --lef $(OWN_LEF) --check $<

# Show that the check fails on a list with one spare flop a site east of
# its place
check-spare-list-bad: $(VIEW_SPARES)
	@mkdir -p $(VIEW_DIR)/check_bad
	$(VIEW_PYTHON) tests/cases/spare/move_listed_spare.py $< $(VIEW_DIR)/check_bad/spares_moved.csv
	$(call handoff_expect_failure,$(VIEW_PYTHON) scripts/spare_list.py --def $(VIEW_DEF) --lef $(OWN_LEF) \
	  --check $(VIEW_DIR)/check_bad/spares_moved.csv,FAIL spare_list: 1 listed cells differ from the DEF,$(VIEW_DIR)/check_bad/spares.log)

# Picture of the final layout with the spare clusters marked, for the run
# record
.PHONY: spare-picture
spare-picture: $(VIEW_SPARES) scripts/spare_picture.py own-deps
	@mkdir -p $(RUNS_DIR)
	$(VIEW_PYTHON) scripts/spare_picture.py --def $(VIEW_DEF) --spares $(VIEW_SPARES) \
	  --title "Layout $(SPARE_LAYOUT_NAME): spare cells (red) by cluster, from $(VIEW_SPARES)" --out $(RUNS_DIR)/spares.png

.DEFAULT_GOAL := $(views_default_goal)
