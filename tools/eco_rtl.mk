# Range check of the ECO's RTL

.PHONY: eco-range eco-range-bad

ECO_RANGE_DIR := $(BUILD)/range
ECO_RANGE_DEPTHS ?= 4 5 6 7 8 9 10 11 12
ECO_RANGE_RTL ?= $(DESIGN_RTL)
ECO_RANGE_DEFINES := $(filter-out MPT_CACHE_DEPTH=%,$(DESIGN_DEFINES))

# Messages of an index that can pass the end of its range. SV-276 is a read
# past the end, SV-254 a write, SV-250 a constant index outside the range,
# SV-268 an index that can pass below 0, SV-255 a select past the end under
# -no_guesses.
# Note that a trial write past the end of a register array drew no message
# at all, so such writes are seen only where SV-254 or SV-250 is given.
ECO_RANGE_CODES := SV-250|SV-254|SV-255|SV-268|SV-276

# Elaborate at each depth with the synthesis libraries, so that the SRAM and
# the clock gate are cells as in synthesis. A run that exits non-zero or
# writes no design fails the depth as well as a range message does.
eco-range: $(ECO_RANGE_RTL)
	@[ -n "$(filter %/fakeram_256x128.lib,$(SYNTH_LIBS))" ] || { echo "FAIL eco-range: no SRAM Liberty in SYNTH_LIBS"; exit 1; }
	@mkdir -p $(ECO_RANGE_DIR)
	@echo "Range check of $(words $(ECO_RANGE_RTL)) RTL files in $(sort $(dir $(ECO_RANGE_RTL))) at depths $(ECO_RANGE_DEPTHS)"
	@failed=0; count=0; : > $(ECO_RANGE_DIR)/result.txt; \
	for depth in $(ECO_RANGE_DEPTHS); do \
	  count=$$((count + 1)); \
	  log=$(ECO_RANGE_DIR)/depth$$depth.log; \
	  rm -f $(ECO_RANGE_DIR)/depth$$depth.sv; \
	  start=$$(date +%s.%N); \
	  $(SYNTH) elab --top haiphong_mpt $(ECO_RANGE_DEFINES:%=-D %) -D MPT_CACHE_DEPTH=$$depth \
	    --lib "$(strip $(SYNTH_LIBS))" -o $(ECO_RANGE_DIR)/depth$$depth.sv $(ECO_RANGE_RTL) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  hits=$$(grep -cE '\[($(ECO_RANGE_CODES))[]/]' $$log); \
	  if [ $$status -ne 0 ]; then verdict="FAIL  elaboration exited with $$status"; \
	  elif [ ! -s $(ECO_RANGE_DIR)/depth$$depth.sv ]; then verdict="FAIL  no elaborated design"; \
	  elif [ $$hits -gt 0 ]; then verdict="FAIL  $$hits range messages"; \
	  else verdict="pass"; fi; \
	  [ "$$verdict" = pass ] || failed=$$((failed + 1)); \
	  printf 'depth %-2s %s (%.1f s)\n' $$depth "$$verdict" $$(echo "$$end - $$start" | bc) | tee -a $(ECO_RANGE_DIR)/result.txt; \
	  { if [ $$status -ne 0 ]; then tail -n 5 $$log; else grep -E '\[($(ECO_RANGE_CODES))[]/]' $$log; fi; } \
	    | cut -c1-160 | sed 's/^/    /' | tee -a $(ECO_RANGE_DIR)/result.txt; \
	done; \
	echo "eco-range: $$failed of $$count depths failed" | tee -a $(ECO_RANGE_DIR)/result.txt; \
	[ $$failed -eq 0 ]

# Show that the check fails on the frozen RTL at depth 6, and on a read past
# the end rather than on a run that could not elaborate
ECO_RANGE_BAD_DIR := $(ECO_RANGE_DIR)/frozen

eco-range-bad:
	@if $(MAKE) --no-print-directory eco-range ECO_RANGE_RTL="$(patsubst $(ECO_RTL_DIR)/%,rtl/%,$(DESIGN_RTL))" \
	    ECO_RANGE_DEPTHS=6 ECO_RANGE_DIR=$(ECO_RANGE_BAD_DIR); then \
	  echo "FAIL: the range check passed the frozen RTL at depth 6"; exit 1; \
	elif ! grep -q 'SV-276.* can pass the end of' $(ECO_RANGE_BAD_DIR)/depth6.log; then \
	  echo "FAIL: the range check failed on the frozen RTL, but not on a read past the end"; exit 1; \
	else \
	  echo "PASS: the range check rejected the frozen RTL at depth 6"; \
	fi
