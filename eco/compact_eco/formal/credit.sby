# Credit proof of the write cache

[options]
mode prove
depth 4
timeout 1200

# Induction proves, and pdr finds a counterexample deeper than the induction
[engines]
smtbmc yices
abc pdr

[script]
read_slang -DMPT_CACHE_DEPTH=6 --top mpt_l1_mem cells.sv mpt_clock_gate.sv mpt_sram.sv mpt_l1_mem.sv credit_check.sv
# Keep only the credit checks, and let every x of the RTL take any value in every cycle
chformal -remove */t:$check */c:u_credit_check.* %d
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
mpt_clock_gate.sv rtl/mpt_clock_gate.sv
mpt_sram.sv rtl/mpt_sram.sv
mpt_l1_mem.sv ${L1_MEM}
