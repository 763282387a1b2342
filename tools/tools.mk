# Tools and their recipes

# Keep the including Makefile's default goal
tools_default_goal := $(.DEFAULT_GOAL)

# Executables
SYNTH := gatesyn
PNR := laypnr
PNR_BATCH := $(PNR) -no_init -exit
SIM := poppy
SIM_RUN := $(SIM) sim
SIM_VERILATE := $(SIM) verilate
EQ := eqcheck

# Slow-corner libraries of every threshold, the SRAM's last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz) \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(wildcard $(ASAP7_LIB_DIR)/fakeram_256x128.lib)

# Synthesis
RTL_FILES := $(wildcard rtl/*.sv)
SYNTH_SDC ?= constraints/func.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/haiphong_mpt.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_THREADS := 4

.PHONY: synth
synth: $(SYNTH_NETLIST)

# An SDC line that synthesis passes over (SDC-002) fails the run too
$(SYNTH_NETLIST): $(RTL_FILES) $(DESIGN) $(wildcard constraints/* $(dir $(SYNTH_SDC))*) tools/synth.tcl tools/tools.mk
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@ $(SYNTH_DIR)/synth.status
	@echo "Synthesizing $(words $(RTL_FILES)) RTL files with $(DESIGN_DEFINES) under $(SYNTH_SDC)"
	@{ SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_DEFINES="$(DESIGN_DEFINES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)/netlist.new.v $(SYNTH_SDC) $(RTL_FILES) 2>&1; \
	  echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.status)" = 0 || { echo "synthesis failed"; exit 1; }
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synthesis passed over constraints"; exit 1; }
	@mv $(SYNTH_DIR)/netlist.new.v $@
	@echo "Wrote $@"

# Equivalence of a netlist with the RTL, scan held off
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
# The synthesis stages guide the search for the placed netlist too; eqcheck
# believes nothing in them. Without them the placed netlist at depth 6 ended
# with no answer.
EQ_HINTS ?= $(SYNTH_STAGES)
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
EQ_DIR := $(BUILD)/eq

.PHONY: equiv
equiv: $(EQ_NETLIST)
	SYNTH="$(SYNTH)" EQ="$(EQ)" SYNTH_LIBS="$(strip $(SYNTH_LIBS))" RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(DESIGN_DEFINES)" \
	  EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS) \
	  tools/equiv.sh $(EQ_NETLIST) $(EQ_DIR)/$(EQ_NAME) $(EQ_HINTS)

# Show that the check fails on a netlist with one XOR turned into an XNOR
.PHONY: equiv-bad
equiv-bad: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)
	sed -E '0,/\<XOR2x([12])_ASAP7/s//XNOR2x\1_ASAP7/' $(SYNTH_NETLIST) > $(EQ_DIR)/mutant.v
	@! cmp -s $(SYNTH_NETLIST) $(EQ_DIR)/mutant.v || { echo "FAIL: no XOR gate to change"; exit 1; }
	@if $(MAKE) --no-print-directory equiv EQ_NETLIST=$(EQ_DIR)/mutant.v EQ_NAME=mutant EQ_HINTS=$(SYNTH_STAGES); then \
	  echo "FAIL: equivalence passed a changed netlist"; exit 1; \
	else \
	  echo "PASS: equivalence rejected the changed netlist"; \
	fi

.DEFAULT_GOAL := $(tools_default_goal)
