# Formal proofs of surviving mutant 14

MUTANT14 := $(PROOFS)/mutant14

.PHONY: eco-proof-mutant14 eco-proof-mutant14-bad eco-proof-mutant14-module

# Copy the RTL with the comparison of the two reads' halves inverted in the drain-step flag
$(MUTANT14)/mpt_l1_mem.sv: rtl/mpt_l1_mem.sv eco/mutant14.mk
	@mkdir -p $(@D)
	sed 's/assign step_issued = read_two ? ((|parity_ready) & (request_half\[0\] != request_half\[1\]))/assign step_issued = read_two ? ((|parity_ready) \& ~(request_half[0] != request_half[1]))/' $< > $@.new
	@[ "$$(diff $< $@.new | grep -c '^>')" = 1 ] || { echo "FAIL: mutant 14 did not apply"; exit 1; }
	@mv $@.new $@

# Gather the block's RTL around the mutated memory. Every memory takes the
# mutant, which changes nothing else, because the block proof cuts the
# starved wires of all four and checks memory 1's own flag.
$(MUTANT14)/rtl/mpt_l1_mem.sv: $(MUTANT14)/mpt_l1_mem.sv $(wildcard rtl/*.sv)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(filter-out rtl/mpt_l1_mem.sv,$(wildcard rtl/*.sv)) $(@D)/
	cp $< $@

# Prove memory 1's starved flag of the mutant at the block
eco-proof-mutant14: eco-proof-depth $(MUTANT14)/rtl/mpt_l1_mem.sv
	@MUTANT_RTL=$(MUTANT14)/rtl $(PROOF_RUN) proved "mutant 14 starved proof at the block" $(MUTANT14)/block \
	  $(ECO_DIR)/formal/mutant14_block.sby

# Show that the starved proof's own assumptions are too weak for the mutant
eco-proof-mutant14-module: eco-proof-depth $(MUTANT14)/mpt_l1_mem.sv
	@L1_MEM=$(MUTANT14)/mpt_l1_mem.sv $(PROOF_RUN) refuted "mutant 14 starved proof from runs of six" \
	  $(MUTANT14)/module_run6 $(ECO_DIR)/formal/mutant14.sby run6

# Show that runs of seven make the mutant starve
eco-proof-mutant14-bad: eco-proof-depth $(MUTANT14)/mpt_l1_mem.sv
	@L1_MEM=$(MUTANT14)/mpt_l1_mem.sv $(PROOF_RUN) refuted "mutant 14 starved proof from runs of seven" \
	  $(MUTANT14)/module_run7 $(ECO_DIR)/formal/mutant14.sby run7
