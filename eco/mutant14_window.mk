# Update window proofs for surviving mutant 14

WINDOW := $(PROOFS)/window
WINDOW_PLANTED := $(PROOF_PLANTED)/held/mpt_l1_mem.sv

.PHONY: eco-proof-window eco-proof-window-bad eco-proof-window-direct \
	eco-proof-mutant14-window eco-proof-mutant14-window-bad

# Prove the held credit of the write cache, then the window at the block
# from the credit bounds
eco-proof-window: eco-proof-depth
	@L1_MEM=rtl/mpt_l1_mem.sv $(PROOF_RUN) proved "held credit proof of the write cache" $(WINDOW)/held \
	  $(ECO_DIR)/formal/held.sby
	@$(PROOF_RUN) proved "window proof at the block" $(WINDOW)/block $(ECO_DIR)/formal/window_held.sby held

# Prove the window at the block with the memories' whole credit logic
eco-proof-window-direct: eco-proof-depth
	@$(PROOF_RUN) proved "window proof at the block with the memories' credit logic" $(WINDOW)/direct \
	  $(ECO_DIR)/formal/window.sby depth6

# Copy the RTL with inserts merging into draining entries too
$(WINDOW_PLANTED): rtl/mpt_l1_mem.sv eco/mutant14_window.mk
	@mkdir -p $(@D)
	sed 's/assign merge_hit\[i\] = entry_waiting\[i\] &/assign merge_hit[i] = entry_valid[i] \&/' $< > $@.new
	@[ "$$(diff $< $@.new | grep -c '^>')" = 1 ] || { echo "FAIL: the planted merge did not apply"; exit 1; }
	@mv $@.new $@

# Run the window at depth 8, the window from free credits and the held
# credit proof on the planted copy, and pass only if all three fail
eco-proof-window-bad: eco-proof-depth $(WINDOW_PLANTED)
	@status=0; \
	$(PROOF_RUN) refuted "window proof at depth 8" $(WINDOW)/depth8 $(ECO_DIR)/formal/window.sby depth8 || status=1; \
	$(PROOF_RUN) refuted "window proof from free credits" $(WINDOW)/free $(ECO_DIR)/formal/window_held.sby free || status=1; \
	L1_MEM=$(WINDOW_PLANTED) $(PROOF_RUN) refuted "held credit proof with a planted merge" $(WINDOW)/held_planted \
	  $(ECO_DIR)/formal/held.sby || status=1; \
	exit $$status

# Prove the mutant's starved flag from at most 6 cycles with two reads in 8
eco-proof-mutant14-window: eco-proof-depth $(MUTANT14)/mpt_l1_mem.sv
	@L1_MEM=$(MUTANT14)/mpt_l1_mem.sv $(PROOF_RUN) proved "mutant 14 starved proof from windows of six" \
	  $(MUTANT14)/module_window6 $(ECO_DIR)/formal/mutant14_window.sby most6

# Show that 7 cycles with two reads in 8 make the mutant starve
eco-proof-mutant14-window-bad: eco-proof-depth $(MUTANT14)/mpt_l1_mem.sv
	@L1_MEM=$(MUTANT14)/mpt_l1_mem.sv $(PROOF_RUN) refuted "mutant 14 starved proof from windows of seven" \
	  $(MUTANT14)/module_window7 $(ECO_DIR)/formal/mutant14_window.sby most7
