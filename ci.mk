# Continuous integration

ci_default_goal := $(.DEFAULT_GOAL)

CI_BUILD := build/ci
CI_PLACED := build/flow/5_place
CI_STEPS := ci-function ci-synth ci-flow-check ci-equiv ci-early ci-own

.PHONY: ci $(CI_STEPS)

# Run every step, count the passes and failures, and fail if any failed
ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Check the design, the bench, coverage and mutants
ci-function:
	signoff run signoff/haiphong_mpt.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

ci-synth:
	$(MAKE) --no-print-directory synth

# Lay out through placement and hold it to the floorplan and scan targets
ci-flow-check:
	$(MAKE) --no-print-directory ci-flow

# Prove the placed netlist equal to the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(CI_PLACED).v EQ_NAME=placed

# Hold the constraints and taps of the placed layout to the limits
ci-early: $(CI_PLACED).def
	signoff run signoff/haiphong_mpt.toml --early $(CI_PLACED).def --out $(CI_BUILD)/early

# Run the own checks that need no routed layout
ci-own:
	$(MAKE) --no-print-directory own-reset-x-rtl own-reset-x-bad own-slvt own-slvt-bad OWN_NETLIST=$(CI_PLACED).v

# Write any stage's database as a netlist, for equivalence and the own checks
build/flow/%.v: build/flow/%.odb flow/write_netlist.tcl
	FLOW_INPUT_DB=$< FLOW_NETLIST=$@ $(PNR_BATCH) flow/write_netlist.tcl

.DEFAULT_GOAL := $(ci_default_goal)
