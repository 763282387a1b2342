# Starved flag proof of mutant 14 under the update window

[tasks]
most6
most7

[options]
mode prove
most6: depth 10
most7: depth 14
timeout 1500

# Induction proves, and the bounded check or pdr finds the counterexample
[engines]
smtbmc yices
most6: abc pdr

[script]
most6: read_slang -DMPT_CACHE_DEPTH=6 -DPAIR_MOST=6 --top mpt_l1_mem cells.sv mpt_clock_gate.sv mpt_sram.sv mpt_l1_mem.sv credit_check.sv mutant14_window_check.sv
most7: read_slang -DMPT_CACHE_DEPTH=6 -DPAIR_MOST=7 --top mpt_l1_mem cells.sv mpt_clock_gate.sv mpt_sram.sv mpt_l1_mem.sv credit_check.sv mutant14_window_check.sv
# Keep the credit and starved checks, and let every x of the RTL take any value in every cycle
chformal -remove */t:$check */c:u_credit_check.* %d */c:u_mutant14_window_check.* %d
setundef -anyseq
cutpoint -blackbox
prep -top mpt_l1_mem
# Drop the data path, which only the outputs read, and stop if a gated clock is left
delete -output
opt_clean
select -assert-none t:$dff w:clk %co:+[CLK] %d

[files]
cells.sv eco/formal/cells.sv
credit_check.sv eco/compact_eco/formal/credit_check.sv
mutant14_window_check.sv eco/compact_eco/formal/mutant14_window_check.sv
mpt_clock_gate.sv rtl/mpt_clock_gate.sv
mpt_sram.sv rtl/mpt_sram.sv
mpt_l1_mem.sv ${L1_MEM}
