# Continuous integration

ci_default_goal := $(.DEFAULT_GOAL)

CI_CONFIGS := haiphong_mpt haiphong_mpt_compact haiphong_mpt_fast
CI_BUILD := $(BUILD)/ci
CI_PLACED := $(BUILD)/flow/5_place
CI_STEPS := ci-lock ci-function ci-synth ci-flow-check ci-equiv ci-early ci-own

# Steps that fail for a known reason stay in and are reported as listed
# misses. None is listed now.
CI_MISSES :=

.PHONY: ci ci-config ci-early-bad $(CI_STEPS)

# The ECO's configuration is not built in CI, but the check that its copy of
# the RTL takes only the patches of its own folder runs, with its bad inputs
CI_ECO_CONFIG := haiphong_mpt_compact_eco
CI_ECO_CHECKS := eco-split eco-split-bad

# Run the configurations side by side, each in its own build folder, after
# the ECO's folder check; print their logs, and fail if any failed
ci:
	@mkdir -p build/ci
	@echo "Checking the ECO folder of $(CI_ECO_CONFIG), log build/ci/$(CI_ECO_CONFIG).log"; \
	if $(MAKE) --no-print-directory CONFIG=$(CI_ECO_CONFIG) $(CI_ECO_CHECKS) > build/ci/$(CI_ECO_CONFIG).log 2>&1; \
	then eco="$(CI_ECO_CHECKS) passed"; eco_status=0; else eco="$(CI_ECO_CHECKS) FAILED"; eco_status=1; fi; \
	pids=""; for config in $(CI_CONFIGS); do \
	  echo "Starting CI of $$config, log build/ci/$$config.log"; \
	  $(MAKE) --no-print-directory ci-config CONFIG=$$config > build/ci/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=$$eco_status; for pid in $$pids; do wait $$pid || status=1; done; \
	echo "==== $(CI_ECO_CONFIG)"; cat build/ci/$(CI_ECO_CONFIG).log; \
	for config in $(CI_CONFIGS); do \
	  echo "==== $$config"; cat build/ci/$$config.log; \
	done; \
	echo "$(CI_ECO_CONFIG): $$eco"; \
	for config in $(CI_CONFIGS); do \
	  echo "$$config: $$(tail -n 1 build/ci/$$config.log)"; \
	done; \
	exit $$status

# Run every step of one configuration, count the passes, failures and listed
# misses, and fail if any step failed. A listed miss that passes fails too,
# so that the list is kept true.
ci-config:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; missed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  listed=$$(echo " $(CI_MISSES) " | grep -c " $$step "); \
	  if $(MAKE) --no-print-directory $$step; then \
	    if [ $$listed -eq 1 ]; then failed=$$((failed + 1)); echo "== $$step passed, but is a listed miss: take it off CI_MISSES"; \
	    else passed=$$((passed + 1)); echo "== $$step passed"; fi; \
	  elif [ $$listed -eq 1 ]; then missed=$$((missed + 1)); echo "== $$step FAILED, a listed miss"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$missed listed misses"; \
	[ $$failed -eq 0 ]

# Compare the locked files. Outside the project's folder there is no lock to
# compare, and sign-off calls the check not applicable, which fails here.
ci-lock:
	@mkdir -p $(CI_BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(CI_BUILD)/lock 2>&1 | tee $(CI_BUILD)/lock.log
	@grep -q '^PASS  lock' $(CI_BUILD)/lock.log || { echo "ci-lock: the lock was not compared"; exit 1; }

# Check the design, the bench, coverage and mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out $(CI_BUILD)/function

ci-synth:
	$(MAKE) --no-print-directory synth

# Lay out through placement and hold it to the floorplan and scan targets
ci-flow-check:
	$(MAKE) --no-print-directory ci-flow

# Prove the placed netlist equal to the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(CI_PLACED).v EQ_NAME=placed

# Hold the lock, the constraints and the taps of the placed layout to the
# limits. The early run takes no --only, and judges the lock too. The step
# fails if the run exits with an error, and also unless its printed verdict
# is SIGNOFF PARTIAL with every group below printed PASS. The reader is first
# seen to reject a run that failed on its constraints, a run that failed on
# the lock alone, and a log without its verdict.
CI_EARLY_GROUPS := lock,placement,constrained,exceptions,sdc

ci-early: $(CI_PLACED).def ci-early-bad
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED).def --out $(CI_BUILD)/early 2>&1 | tee $(CI_BUILD)/early.log
	python3 scripts/early_verdict.py $(CI_BUILD)/early.log --groups $(CI_EARLY_GROUPS)

ci-early-bad:
	@for case in early_sdc_fail early_lock_fail early_no_verdict; do \
	  if python3 scripts/early_verdict.py tests/cases/ci/$$case.log --groups $(CI_EARLY_GROUPS); then \
	    echo "FAIL: the early verdict reader passed tests/cases/ci/$$case.log"; exit 1; fi; \
	done; echo "PASS: the early verdict reader rejected the three bad logs"

# Run the own checks that need no routed layout, with the power-up bench,
# and read CONFIG from the placed netlist
ci-own:
	$(MAKE) --no-print-directory own-reset-x-rtl own-reset-x-bad own-slvt own-slvt-bad own-config own-define-bad \
	  sim-powerup sim-powerup-bad OWN_NETLIST=$(CI_PLACED).v

# Write any stage's database as a netlist, for equivalence and the own checks
$(BUILD)/flow/%.v: $(BUILD)/flow/%.odb flow/write_netlist.tcl
	FLOW_INPUT_DB=$< FLOW_NETLIST=$@ $(PNR_BATCH) flow/write_netlist.tcl

.DEFAULT_GOAL := $(ci_default_goal)
