# Formal proofs of the functional ECO

PROOFS := $(BUILD)/proofs
PROOF_PLANTED := $(PROOFS)/planted

# Run at most three solver processes at once, one thread each
PROOF_RUN := PROOF_JOBS=3 bash eco/formal/run_proof.sh

.PHONY: eco-proofs eco-proofs-bad eco-proof-depth eco-proof-index eco-proof-index-bad \
	eco-proof-premise eco-proof-premise-bad eco-proof-starved eco-proof-starved-bad

# Run the proofs of the index, the premise and the starved flag, and fail if any does not prove
eco-proofs:
	@passed=0; failed=0; \
	for proof in eco-proof-index eco-proof-premise eco-proof-starved; do \
	  if $(MAKE) --no-print-directory $$proof; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$proof FAILED"; fi; \
	done; \
	echo "eco-proofs: $$passed proved, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the planted off-by-one, the premise at depth 8 and the starved flag with
# 7 cycles of two reads allowed, and pass only if all three fail
eco-proofs-bad:
	@passed=0; failed=0; \
	for check in eco-proof-index-bad eco-proof-premise-bad eco-proof-starved-bad; do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$check FAILED"; fi; \
	done; \
	echo "eco-proofs-bad: $$passed rejected as expected, $$failed not"; \
	[ $$failed -eq 0 ]

# Stop unless the configuration builds depth 6, which the proofs are written for
eco-proof-depth:
	@[ "$(CACHE_DEPTH)" = 6 ] || { echo "FAIL: the ECO proofs need MPT_CACHE_DEPTH 6, $(DESIGN) sets $(CACHE_DEPTH)"; exit 1; }

# Prove the index reads of the frozen RTL
eco-proof-index: eco-proof-depth
	@L1_MEM=rtl/mpt_l1_mem.sv $(PROOF_RUN) proved "index proof" $(PROOFS)/index $(ECO_DIR)/formal/index.sby

# Copy the RTL with the queue's second place wrapping at N instead of N - 1
$(PROOF_PLANTED)/index/mpt_l1_mem.sv: rtl/mpt_l1_mem.sv eco/proofs.mk
	@mkdir -p $(@D)
	sed "s/(queue_second == IW'(N - 1))/(queue_second == IW'(N))/" $< > $@.new
	@[ "$$(diff $< $@.new | grep -c '^>')" = 1 ] || { echo "FAIL: the planted off-by-one did not apply"; exit 1; }
	@mv $@.new $@

# Run the index proof on the planted copy, and pass only if it fails
eco-proof-index-bad: eco-proof-depth $(PROOF_PLANTED)/index/mpt_l1_mem.sv
	@L1_MEM=$(PROOF_PLANTED)/index/mpt_l1_mem.sv $(PROOF_RUN) refuted "index proof with a planted off-by-one" \
	  $(PROOFS)/index_planted $(ECO_DIR)/formal/index.sby

# Prove each memory's credits, then the premise at the block
eco-proof-premise: eco-proof-depth
	@L1_MEM=rtl/mpt_l1_mem.sv $(PROOF_RUN) proved "credit proof of the write cache" $(PROOFS)/credit \
	  $(ECO_DIR)/formal/credit.sby
	@$(PROOF_RUN) proved "premise proof at the block" $(PROOFS)/premise $(ECO_DIR)/formal/premise.sby depth6

# Copy the RTL with each freed entry's credit returned twice
$(PROOF_PLANTED)/credit/mpt_l1_mem.sv: rtl/mpt_l1_mem.sv eco/proofs.mk
	@mkdir -p $(@D)
	sed 's/assign credit_return = {merge_credit, slot_freeing};/assign credit_return = {merge_credit, slot_freeing | last_write};/' $< > $@.new
	@[ "$$(diff $< $@.new | grep -c '^>')" = 1 ] || { echo "FAIL: the planted double credit did not apply"; exit 1; }
	@mv $@.new $@

# Run the premise at depth 8 and the credit proof on the planted copy, and
# pass only if both fail
eco-proof-premise-bad: eco-proof-depth $(PROOF_PLANTED)/credit/mpt_l1_mem.sv
	@status=0; \
	$(PROOF_RUN) refuted "premise proof at depth 8" $(PROOFS)/premise_depth8 $(ECO_DIR)/formal/premise.sby depth8 || status=1; \
	L1_MEM=$(PROOF_PLANTED)/credit/mpt_l1_mem.sv $(PROOF_RUN) refuted "credit proof with a planted double credit" \
	  $(PROOFS)/credit_planted $(ECO_DIR)/formal/credit.sby || status=1; \
	exit $$status

# Prove the starved flags from runs of at most six cycles with two reads,
# which the premise proof shows
eco-proof-starved: eco-proof-depth
	@L1_MEM=rtl/mpt_l1_mem.sv $(PROOF_RUN) proved "starved proof" $(PROOFS)/starved $(ECO_DIR)/formal/starved.sby run6

# Show that runs of seven, which the premise as stated allows, are too long
eco-proof-starved-bad: eco-proof-depth
	@L1_MEM=rtl/mpt_l1_mem.sv $(PROOF_RUN) refuted "starved proof from runs of seven" $(PROOFS)/starved_run7 $(ECO_DIR)/formal/starved.sby run7
