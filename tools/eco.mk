# Synthesis and equivalence of the ECO's patched RTL

eco_tools_default_goal := $(.DEFAULT_GOAL)

ECO_SYNTH_DIR := $(BUILD)/synth_patched
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/haiphong_mpt.v
ECO_SYNTH_STAGES := $(ECO_SYNTH_DIR)/stages

.PHONY: eco-synth eco-equiv eco-equiv-bad

eco-synth: $(ECO_SYNTH_NETLIST)

# Synthesize the patched copy as the frozen RTL is synthesized. This netlist
# is the reference that sign-off's equiv check compares the ECO's with.
$(ECO_SYNTH_NETLIST): $(ECO_RTL_DIR)/patched.txt $(DESIGN) $(wildcard constraints/*) tools/synth.tcl tools/eco.mk
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $@ $(ECO_SYNTH_DIR)/synth.status
	@echo "Synthesizing the patched RTL with $(DESIGN_DEFINES) under $(SYNTH_SDC)"
	@{ SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_DEFINES="$(DESIGN_DEFINES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR)/netlist.new.v $(SYNTH_SDC) \
	  $(DESIGN_RTL) 2>&1; echo $$? > $(ECO_SYNTH_DIR)/synth.status; } | tee $(ECO_SYNTH_DIR)/synth.log
	@test "$$(cat $(ECO_SYNTH_DIR)/synth.status)" = 0 || { echo "synthesis failed"; exit 1; }
	@! grep 'SDC-002' $(ECO_SYNTH_DIR)/synth.log || { echo "synthesis passed over constraints"; exit 1; }
	@mv $(ECO_SYNTH_DIR)/netlist.new.v $@
	@echo "Wrote $@"

# Equivalence of a netlist with the patched RTL, at the checker's default
# for the RTL's x
ECO_EQ_NETLIST ?= $(ECO_SYNTH_NETLIST)
ECO_EQ_NAME ?= synth
ECO_EQ_DIR := $(BUILD)/eq

eco-equiv: $(ECO_EQ_NETLIST) $(ECO_SYNTH_NETLIST)
	SYNTH="$(SYNTH)" EQ="$(EQ)" SYNTH_LIBS="$(strip $(SYNTH_LIBS))" RTL_FILES="$(DESIGN_RTL)" \
	  RTL_DEFINES="$(DESIGN_DEFINES)" EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS) \
	  tools/equiv_eco.sh $(ECO_EQ_NETLIST) $(ECO_EQ_DIR)/$(ECO_EQ_NAME) $(ECO_SYNTH_STAGES)

# Show that the ECO's check fails on its final netlist with one XOR turned
# into an XNOR
ECO_EQ_FINAL := $(ECO_LAYOUT)/haiphong_mpt.v

eco-equiv-bad: $(ECO_EQ_FINAL) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_EQ_DIR)
	sed -E '0,/\<XOR2x([12])_ASAP7/s//XNOR2x\1_ASAP7/' $(ECO_EQ_FINAL) > $(ECO_EQ_DIR)/mutant.v
	@! cmp -s $(ECO_EQ_FINAL) $(ECO_EQ_DIR)/mutant.v || { echo "FAIL: no XOR gate to change"; exit 1; }
	@if $(MAKE) --no-print-directory eco-equiv ECO_EQ_NETLIST=$(ECO_EQ_DIR)/mutant.v ECO_EQ_NAME=mutant; then \
	  echo "FAIL: equivalence passed a changed netlist"; exit 1; \
	else \
	  echo "PASS: equivalence rejected the changed netlist"; \
	fi

.DEFAULT_GOAL := $(eco_tools_default_goal)
