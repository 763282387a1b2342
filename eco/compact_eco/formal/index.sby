# Index proof of the write cache

[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_slang -DMPT_CACHE_DEPTH=6 --top mpt_l1_mem cells.sv mpt_clock_gate.sv mpt_sram.sv mpt_l1_mem.sv index_check.sv
# Keep only the index checks, and let every x of the RTL take any value in every cycle
chformal -remove */t:$check */c:u_index_check.* %d
setundef -anyseq
cutpoint -blackbox
prep -top mpt_l1_mem
# Drop the data path, which only the outputs read, and stop if a gated clock is left
delete -output
opt_clean
select -assert-none t:$dff w:clk %co:+[CLK] %d

[files]
cells.sv eco/formal/cells.sv
index_check.sv eco/compact_eco/formal/index_check.sv
mpt_clock_gate.sv rtl/mpt_clock_gate.sv
mpt_sram.sv rtl/mpt_sram.sv
mpt_l1_mem.sv ${L1_MEM}
